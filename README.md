# cli_rsrp: CLI SRS-RSRP engine with successive cancellation

`cli_rsrp` is the cross-link interference SRS-RSRP engine of a 5G TDD handset modem, built as one flat hard
macro on ASAP7. It takes the comb-4 sounding tones of an OFDM symbol from the downlink FFT (up to 816 tones),
measures the RSRP of up to five configured neighbor resources strongest first, and removes each measured
resource from the tones before it measures the next. The compute clock `clk` runs at 983.04 MHz and the
AHB-Lite fabric clock `hclk` at 400 MHz. The macro holds nine SRAMs (two ping-pong sets of four
`fakeram7_256x32` for the residual tones and one `fakeram7_128x64` for the delay profiles) and six correlator
lanes. The modem places four copies, one per receive antenna.

![floorplan](doc/layout.png)

The picture is the routed layout drawn as a floorplan: every cell in its unit's colour, the SRAMs and the notch
outlined, and the pin sides marked, without the wires (`runs/layout_routed.png` has them). The L has its notch
in the north-east, where the modem places the FFT output buffer. The two rows of four residual SRAMs lie above
the notch's inner corner and in the south arm, and the profile SRAM in the north-west corner.

The specification, the interface description, the design review table and the integration notes
(`doc/integration.rst`) are in `doc/`. Run records are in `runs/`, named by run below. Which tool runs each
step, and their versions, is described in `tools/`.

## Targets and results

This is release 1.4 of the block, a new layout from the RTL. It carries release 1.3's function (ERRORS[5],
ingress held, and ID[31:24] 0x02, which release 1.3 made in metal) in the RTL, with two faults of the AHB-Lite
side mended, and the outline, pins, clocks and budgets of releases 1.2 and 1.3:

- A RES_CFG or COMMIT write whose address phase is a COMMIT write's data phase got OKAY in release 1.3 and could
  change the pending configuration while the commit copied it. The decode now counts the commit as outstanding
  from the COMMIT write's data phase, so such a write gets ERROR (design review R18).
- STATUS[7:4] and SYMBOLS could show the old tag and count in the first cycle of STATUS[3] = 1. The register read
  now forces both to 0 while STATUS[3] is 1 (specification, section Clocks and crossings).
- Each fault has a bench test that fails on release 1.3's RTL and passes on this one, in the `commit_traffic`
  and `reset_compute` runs. The floorplan check of CI now fails when it stops part way, and the shift-mode
  reason of the reset crossings names the AHB front end.
- Every stage from synthesis to the GDS is built again from the same scripts, so every mask is new. The pins
  keep release 1.2's places (`flow/pin_places.tsv`), and the abstract equals release 1.3's pin for pin. The 858
  spare cells are all unused, at the places that `doc/spare_cells.tsv` gives for this layout; the spare stage
  now pulls a cluster toward gates that its data-flow anchor would leave beyond the reach bound.
- Release 1.3's metal-only change, its patch, change stage, sign-off configuration (`signoff/cli_rsrp_eco.toml`)
  and checks stay in `eco/` and run at commit b68bf51, where the Makefile still holds their targets. Release
  1.4 needs none of them.

The figures come from `make signoff RELEASE=1` on a clean clone of commit c8c446f (run `release_1_4`), which
built every stage from the RTL to the GDS and signed it off under the release bars in both modes at SS, TT and
FF on extracted parasitics, with the project's own checks and the hand-off views. The record run before it
(`make signoff RECORD=1` on a clean clone of commit c7deeb0) gave the same figures and the same GDS and routed
DEF. Every figure that involves the SRAMs rests on their abstract views (typical timing only, power an
estimate) and is an estimate. Earlier releases remain at their commits below.

| Release | Commit | GDS SHA-256 | Routed DEF SHA-256 | Record |
|---|---|---|---|---|
| 1.4 | c8c446f | `60c0b57f9fbe5c22...` | `255e7e3176a54d80...` | run `release_1_4` |
| 1.3 | b68bf51 | `617bb417e914989b...` | `1c566a3da06b7546...` | run `release_1_3` |
| 1.2 | 16d3d6b | `7602b72c16acea85...` | `a2193297d772c497...` | run `release_1_2` |
| 1.1 | 72585f7 | `e8d40ca3521d5206...` | `65ad987f85a924fa...` | run `release_1_1` |
| 1.0 | 68b04ea | | | run `release_1_0` |

| Target (requirements) | Result | Record |
|---|---|---|
| 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met: WNS +28.4 ps at SS (TT +206.8 ps, FF +259.4 ps); scan shift at 100 MHz +677.4 ps; estimate on SRAM paths | run `release_1_4` |
| Hold at SS and FF, 10 ps uncertainty | met: SS +22.9 ps, TT +13.1 ps, FF +7.0 ps, in both modes; estimate on SRAM paths | run `release_1_4` |
| Clock transition at most 60 ps (constraints, every clock network pin, every corner and mode) | met: worst network pin 49.2 ps at SS, 37.7 ps at TT, 34.5 ps at FF; worst register clock pin 44.6 ps at SS, 32.2 ps at TT (sign-off) | `make check-clock-slew`, runs `release_1_4`, `clock_slew` |
| Port registers within 30 ps of the mean clock arrival | 6.1 ps at SS (`clk`, 172 port registers), 3.7 ps (`hclk`, 331) | run `release_1_4` |
| Port budgets: tone 360 ps, report 510 ps, AHB 1.1 ns of 2.5 ns | in the constraints from the mean clock arrival; sdc, constrained and exceptions pass | run `release_1_4` |
| SLVT at most 25% of cells | 5.5% (3,245 of 59,258) of logic cells at first placement, 5.5% (3,388 of 62,022) on the final netlist, spares included | floorplan check, `make check-slvt`, run `release_1_4` |
| Starting utilization 53%, outline fixed at RTL freeze | 53.03% of the L at the first placement of the scan netlist, before the spares; outline goal 27,823 um2 (27,750 to 27,900) | floorplan check, goals, runs `outline_53`, `release_1_4` |
| Signals on M1 to M7, M8 and M9 for power | signals and clocks on M2 to M7; M7 also has supply straps | routing check, run `first_route` |
| About 50,000 cells, L of 6, 8 or 12 | L = 6; 55,878 logic cells from synthesis, 62,137 placed cells after the tree and repair, 858 of them spares | runs `synthesis_lanes`, `release_1_4` |
| Accumulator loop in one cycle | RTL assertion, holds in every bench run; at SS every path into the accumulators has +92.7 ps or more | bench, run `release_1_4` |
| Residual read to write-back at most 8 cycles | exactly 5 cycles, RTL assertion | bench |
| Four neighbors within 4 ((24/L + 1) 816 + 64) cycles | 16,476 cycles against 16,576 at L = 6 (margin 100) | bench run `workload` |
| Static IR drop at most 3% per rail, 1.5 mW per SRAM | VDD 2.66%, VSS 2.55%, fed where the modem's grid lands on the M9 straps every 50 um; estimate | run `release_1_4` |
| Power (no target) | 57.1 mW at TT on the workload, 38.5 mW of it in the SRAMs; estimate | run `release_1_4` |
| DRC (no class of error beyond a stock block's) and LVS | drc 0 markers on every draw; the 44 seeded draws of `make drc-draws` cover all 258 windows of the L of the release 1.4 GDS (working build at the release GDS), as 41 did on releases 1.2 and 1.3; lvs clean | runs `release_1_4`, `drc_coverage` |
| Hand-off: GDS, LEF, Liberty for each corner, netlist, SDC | built by `make views`, with the routed DEF; each model within 0.26 ps optimistic and 0.79 ps pessimistic of flat timing; the abstract leaves the notch free and equals release 1.3's pin for pin | runs `release_1_4`, `handoff_views` |
| Bit-exact against the reference model | every report, profile word read and residual summary in the bench runs; gate-level runs of the final netlist pass | bench, gatesim |

## Status

The design is signed off at its targets and released as 1.4: `make signoff RELEASE=1` on a clean clone of
commit c8c446f gave SIGNOFF PASS under the release bars, with nothing open, in both modes at SS, TT and FF,
and the project's own checks passed (run `release_1_4`). `signoff/pending` is empty. The hand-off views and the
commands that build them are listed under Building and testing, and chip integration, with what release 1.4
changes, is described in `doc/integration.rst`.

Closed:

- The specification, the interface description, the design review table (R1 to R26, S1 to S5, E1 to E4), the
  integration notes, the reference model and the full-size RTL: six lanes and nine SRAMs.
- A self-checking testbench, written from the specification, passes; coverage passes and runs in CI; the
  default mutant draw catches 28 of 30 and 18 of 20, and its four survivors are answered (run
  `default_survivors`).
- Synthesis, the L floorplan at 53.0%, SRAM rows and pins, the power grid, taps, scan swap, 16 chains stitched
  by location, fenced global placement, detailed placement, clock trees for `clk` and `hclk` with a trunk into
  the lanes, held to the clock transition limit at every pin, global and detailed routing on M2 to M7, repair
  on extracted parasitics, and the GDS.
- The hand-off views: an abstract of the L that leaves the notch free with the M9 straps as supply pins, timing
  models with the resets as asynchronous pins and the top's constraint file for their bounds and derate, all
  checked against flat timing and the routed DEF and against eight damaged copies (`make check-views`). At
  trial tops the router reaches all 226 signal pins of one copy in each of R0, MY, MX and R180, and of four
  copies around a shared pocket, without violations (`make check-top-access`, run `top_access`).
- The flow's routed repair and reports time as sign-off does, within 0.3 ps at SS, TT and FF (run
  `flow_timer`).
- The whole sign-off in both modes, and the project's own checks on the routed netlist.
- Spare cells for metal-only changes: 858 in 22 clusters, placed by the data flow with the anchors held to the
  reach, tied, clocked and held, their list committed, the reach bound met on the routed layout, and the spare
  check with its bad inputs (runs `release_1_2`, `release_1_4`).
- Release 1.4: the two faults of release 1.3 mended in the RTL, each with a bench test that fails on release
  1.3's RTL and passes after, the floorplan check that fails when it stops part way, and the layout built
  again with the pins of release 1.2 (run `release_1_4`).
- The interface description after release 1.4 (commit 4a27424): the profile counts tell two writes apart only
  if fewer than 255 measured symbols lie between them, STATUS[2] is 0 for one `clk` cycle between two symbols,
  and an ERRORS write waits at most 7 `hclk` cycles. It also states what becomes of a tone held through `rst_n`
  (commit 306e190) and that `rpt_data` carries no meaning while `rpt_valid` is 0 (commit 85ad987). The block and
  its views are unchanged.
- DRC on every window of the L of the release 1.4 GDS (SHA-256 `60c0b57f...`): the 44 seeds of `make drc-draws`
  each pass on it and together cover all 258 windows that hold part of the L; the target ran end to end in the
  working build at that GDS. The 41 seeds of releases 1.2 and 1.3 left three windows on the new layout, and three
  seeds found by probing more draws cover them (run `drc_coverage`).
- The bench's checks of release 1.4's two mends, and its check that a refused COMMIT starts no second copy, each
  fail on a patched copy of the RTL (`make check-bench-bad`, in CI). The pipelined COMMIT test writes RES_CFG0,
  1 and 2 of random resources in the data phase of a COMMIT write, and the STATUS and SYMBOLS test draws the
  old tag, the old symbol count and the reset length at each point. The bench's tone source holds every offered
  tone until it transfers, as the interface asks, and a check in every run fails where it does not (run
  `bench_cases`).
- Release 1.3 (ERRORS[5] and ID 0x02 made in metal from 24 spares of release 1.2) and its DRC draws, at commit
  b68bf51 (design review E1 to E4, runs `eco_change`, `release_1_3`, `drc_coverage`).
- The second mutant draw's seven survivors are each proved to change nothing at the ports: four by `pdr`, three
  by lemmas of the unmutated design and a strengthened induction (`make mutant-proofs`, runs
  `bench_mutants_coverage`, `mutant_proofs_third`; again on release 1.4's RTL, run `release_1_4`, section After
  the release). Its three survivors over all modules are answered by the same harness: 17 and 28 change nothing
  at the ports, and 26 changes `rpt_data` only while `rpt_valid` is 0, where the interface gives it no meaning
  (run `second_draw_all`).

Open:

- The second mutant draw (`--seed 2`) still catches 13 of 20 control mutants, one short of the bar, since the
  sign-off command counts only its own proofs. Two of its survivors' proofs, and two of the default draw's
  (17, 97), hold only for compute resets of at least the specified 32 cycles: the lemma model shows that a
  two-cycle reset during a measurement can leave the despread's valid bit set behind a closed clock gate.
  An RTL sweep (`make short-reset`, run `short_reset`, again on release 1.4's RTL with the same result) of
  `rst_n` held over 0 to 34 clk edges at every cycle of a measurement finds no port difference from one edge
  on, 32 to 34 included. Only a pulse that spans no clk edge leaves the despread holding a pass's last tone:
  the next report then has a wrong peak tap (at six of eight offsets also a wrong RSRP), and a profile read
  before the next commit holds `ahb_hreadyout` low. At two other offsets a report queued before the pulse still
  leaves. The integration notes ask for a glitch-free `rst_n`; the netlist and the mutants under such a pulse
  were not examined (runs `mutant_proofs_third`, `default_survivors`). On release 1.4's RTL the second draw again
  catches 13 of 20, with the same seven survivors (91, 92, 97, 99, 107, 108, 109), also with the benches of
  commits 6935c2c and cb54428 (runs `release_1_4`, `bench_cases`).
- The bound on the regenerated estimate (survivor 28, numbered 30 in release 1.4's draw) is computed on the
  arithmetic of the specification, not proved on the RTL; the RTL's match to that arithmetic rests on the bench
  (run `default_survivors`).
- The abstract's `SIZE` is the bounding box of the L, since LEF has no other outline and the kit's technology LEF
  has no OVERLAP layer, so a top's placer sees the notch as taken; the integration notes say what the top must do.
  The abstract states no `SYMMETRY`, and a placer that holds a macro to its LEF symmetry was not tried with the
  mirrored copies. The trial tops cover pin access only: no supply landing, timing, congested top, sign-off
  routing check or drc deck ran there.
- The command's rtl check rests the next states of 1,480 of 8,824 registers on random simulation; the
  equivalence proofs (synthesis netlist against the routed one, and the project's own of the routed netlist
  against the RTL) are complete.
- The command adds the budgeted 1.5 mW per SRAM to the power that each SRAM's Liberty already states (about
  2.8 mW), so the IR drop counts about 4.3 mW an SRAM, more than the budget. The block's drop from the landings
  (2.66% on VDD) leaves 0.34% of the 3% for the modem's grid (integration notes).
- The router reports 72 markers where the tone pins touch the notch wall, since it counts the notch as wide
  metal; each is the pin's end against the notch and breaks no rule, and the sign-off routing, drc and lvs
  checks find nothing there (run `tone_pins`).
- Setup at SS is +28.4 ps, against +53.4 ps in release 1.0 and +44.6 ps in releases 1.2 and 1.3. The worst
  paths are the lanes' multipliers, whose slack moves by some tens of ps between layouts of nearly the same
  netlist (+41.0 ps and +57.0 ps on the two earlier layouts of run `release_1_4`); the lane branches of the tree
  were not balanced by hand (runs `clock_slew`, `release_1_2`, `release_1_4`).
- The released routed DEF, from which a metal-only change starts, is not committed: the requirements keep
  routed databases out of the repository. It ships with the hand-off views, and its SHA-256 and the GDS's are
  committed (`runs/release_1_4.sha256`) and checked by `make check-release`. A change can start from a rebuild
  only where that check passes, so it still depends on the archived file if the tools drift.
- The spares hold no flop with an asynchronous reset, the kind of the AHB front end's 25 flops; a fix there
  uses a spare scan flop on the synchronized fabric reset.
- ID[31:24] reads 0x02 as in release 1.3, so software cannot tell release 1.4 from 1.3 by the ID register.
- The bench places the cycle of a clear against a flag's set by repeating each bus transfer at the same `hclk`
  to `clk` phase. It places a held tone's last cycle by opening the report sink a measured 221 `clk` edges
  ahead, a delay that it requires to repeat but that no document states. It also requires ERRORS[5] to survive
  a clear exactly as ERRORS[0] does, which is stricter than the interface's window for a flag raised near its
  clear.
- The pipelined COMMIT test enables one resource a variant, and its control with an IDLE cycle between the two
  writes expects the same ERROR as the variants without it (a commit is then still outstanding), so it contrasts
  nothing. The STATUS and SYMBOLS test runs six reset points a seed, with reset lengths of whole `clk` cycles.

There is one level, a flat macro, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen. After release 1.3 it took in that release's patch and the mends of two faults, each shown by
a failing bench test (run `release_1_4`). Later RTL changes need a reason from a report, a review or a failing
test. The freeze fixes the outline, which replaced the first frozen L (163.08 x 169.02 um, 53.5%) once, to meet
the 53% (run `outline_53`):

| Outline | Value |
|---|---|
| die polygon (um) | (0, 0), (163.566, 0), (163.566, 93.69), (98.118, 93.69), (98.118, 170.1), (0, 170.1) |
| core polygon (um) | (1.08, 1.08), (162.486, 1.08), (162.486, 92.61), (97.038, 92.61), (97.038, 169.02), (1.08, 169.02) |
| bounding box | 163.566 x 170.1 um (27,823 um2; the notch is 65.448 x 76.41 um) |
| die area | 22,822 um2 of L |
| utilization | 53.03% of the L (scan netlist with taps and SRAMs, 11,722 um2 over 22,106 um2 of core, at the first placement) |

## Building and testing

The test command, which continuous integration runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, then the flow through global
placement, scan stitching, the spare cells and legal placement, the sign-off command's early run on the placed
DEF, the floorplan and scan check, and the committed spare list against the build's. A constraint that matches nothing stops the stage whose log shows it, a supply pin on
no net stops the grid stage, an unconstrained endpoint fails the early run, and an illegal macro fails the
floorplan check. Then come the equivalence proof of the placed netlist against the RTL, the scan shift
simulation and the four-state reset check. Each of the project's own checks also runs on a bad input, where it
must fail. `make check-bench-bad`, which CI runs first, runs bench tests on patched copies of the RTL from
`tests/bench/`, where named bench checks must fail. It takes about 15 minutes on 8 threads.

    make signoff

rebuilds every stage from the RTL to the GDS (`build/final/cli_rsrp.gds`, from `build/place/13_eco.def`), runs
`signoff run signoff/cli_rsrp.toml` in full, and then the floorplan, scan shift, reset and equivalence checks on
the routed netlist, the hand-off views with their check, the spare check, the SLVT share, and `make check-clock-slew`, which reads the slew at
every pin of both clock networks at SS, TT and FF in both modes against the constraints' 60 ps clock-path limit
(with two damaged runs, `make check-clock-slew-bad`, that must fail). It fails if any part fails, and takes about
half an hour on 8 threads. `RECORD=1` renews `runs/signoff.csv`. `RELEASE=1` applies the release bars, under which
nothing may be open and the figures must match the recorded ones, so the two go in separate runs. Single
stages: `make place`, `make cts`, `make route` (with routed timing reports at SS, TT and FF on the extraction
that sign-off makes), `make gds`, `make feed-points` (regenerates `signoff/feed_points.toml` from the grid) and
`make picture` (draws `doc/layout.png` and `runs/layout_routed.png`).

### Hand-off views

| View | File | Built by |
|---|---|---|
| GDS | `build/final/cli_rsrp.gds` | `make gds` |
| abstract LEF of the L | `build/views/cli_rsrp.lef` | `make views` |
| timing models (SS, TT, FF) | `build/views/cli_rsrp_ss.lib`, `_tt.lib`, `_ff.lib` | `make views` |
| parasitics (SS, TT, FF) | `build/views/cli_rsrp_ss.spef`, `_tt.spef`, `_ff.spef` | `make views` |
| final netlist | `build/views/cli_rsrp.v` | `make views` |
| constraints, func and shift | `build/views/cli_rsrp.sdc`, `cli_rsrp_shift.sdc` | `make views` |
| the top's constraints for the models | `build/views/cli_rsrp_top.sdc` | `make views` |
| routed DEF, the start of a metal-only change | `build/views/cli_rsrp_routed.def.gz` | `make views` |
| spare cell list | `doc/spare_cells.tsv` | `make spare-list`, committed |
| run records | `runs/` | committed |

The integration notes (`doc/integration.rst`) describe how the modem places and times the copies.

`make views` writes the hand-off views into `build/views/` from the routed database and builds the GDS. Each
corner (SS, TT and FF) gets a timing model (`cli_rsrp_ss.lib` and so on) and its extracted SPEF, written in a
session of its own. The SS session also writes the abstract `cli_rsrp.lef`, the netlist `cli_rsrp.v` without
fill, decap and tap cells, and the constraints of both modes as read at SS (`cli_rsrp.sdc`,
`cli_rsrp_shift.sdc`). The models are written in functional mode without the inputs' driving cell, and
`rst_n` and `hresetn` are asynchronous pins whose recovery arcs hold the delay to the block's reset endpoints.
The abstract obstructs only the L, clear of the pins. A top reads `cli_rsrp_top.sdc` beside each model: it
derates the models' delay arcs by 5% early and late, since they carry no on-chip variation while their checks
do, and bounds the resets to 1 ns at the block's pins. `make check-views` reads each model with that file and
the abstract back alone and compares them with flat timing of the final netlist on the same SPEF and with the
routed DEF, and `make check-views-bad` runs the same check on eight damaged copies, which must fail.
`make check-top-access` places the abstract in trial tops, one copy in each orientation and four copies around
a shared pocket, with one cell at each signal pin, routes them on M2 to M7 and traces every net in the routed
DEF for opens and shorts and every pin against the top's tracks, and `make check-top-access-bad` runs it on a
covered pin, an unrouted net and a mis-oriented copy, which must fail (seconds each, not in CI).

`make check-spares` compares the spare cells of the final DEF with the list that the spare stage wrote at
insertion (the same cells, places and ties, each output unread, each flop on its clock's tree) and measures the
reach from every logic cell to the nearest spare of each kind against 45 um, and `make check-spares-bad` runs it
on eleven bad inputs, which must fail. `make spare-list` copies the build's list to `doc/spare_cells.tsv`, and
`make check-spare-list` (in CI) fails while they differ. `make check-slvt` gives the SLVT share of the final
netlist. `make check-release` compares the routed DEF and the GDS of a build with the SHA-256 of a release
(`runs/release_1_4.sha256` unless `RELEASE_HASHES` names another), and `make check-release-bad` requires the
hashes of release 1.1 to fail. `make views` also writes the routed DEF, compressed, as
`build/views/cli_rsrp_routed.def.gz`, from which a metal-only change starts.

Release 1.3's metal-only change (`eco/`: the RTL patch, the change stage, the splice of the changed nets, the
list of used spares, and `signoff/cli_rsrp_eco.toml`) is not part of the build. Its targets (`make eco`, `make
eco-signoff`, `make eco-drc-draws` and the rest) are in the Makefile of commit b68bf51, which rebuilds release 1.2
and makes the change on it.

`make mutant-proofs` proves, one survivor at a time, that the survivors of both mutant draws change nothing at the
ports (for the second draw's survivor 26, `rpt_data` only while `rpt_valid` is 1), with the bound on the
regenerated estimate, and requires each method to find its bad inputs different. It is not part of CI, takes about
an hour and a half on seven cores, and fails while any of these proofs is undecided.

`make short-reset` holds `rst_n` low over 0 to 34 clk edges at every cycle of a measurement in an RTL simulation,
and compares the ports afterwards with a cleanly reset block. It fails where a reset of the specified 32 edges or
more differs, and requires a copy of the RTL whose datapath clock gate stays shut in reset to fail. It is not
part of CI (about 7 minutes on three cores).

`make drc-draws` runs the 44 seeded drc draws of the release on the final GDS, 4 cores a draw (`DRC_CORES`), and counts with
`scripts/drc_windows.py` the windows of the L that they cover. It fails while a window of the L is left
uncovered, or if one draw alone covers them all, and is not part of CI (10 to 15 minutes a draw).

Tools the project needs: the `signoff` command, Verilator, OpenROAD, Yosys, KLayout with its Python module,
Python 3 with NumPy (only to regenerate the constant tables), GNU make and bash, and the synthesis,
place-and-route, simulation and equivalence tools described in `tools/`. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is rebuilt from the committed files.
