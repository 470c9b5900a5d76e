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

This is release 1.3 of the block, a metal-only change of release 1.2. Software asked for a flag that shows the
engine fell behind the symbol rate, so ERRORS[5] (ingress held) is set when a `tone_first` waits for a free
residual set, and ID[31:24] reads 0x02. The ports, pins, outline, clocks and budgets are those of release 1.2:

- The RTL and the layout scripts of release 1.2 stay frozen, and `make` still builds its database. The change is
  a patch to a copy of the RTL (`eco/rtl.patch`) and a stage of its own (`eco/metal_change.tcl`) that starts
  only from a rebuild whose routed DEF and GDS match release 1.2's hashes.
- It takes 24 of the 858 spare cells (`doc/spare_cells_used.tsv`), wires them into the held-start event at the
  ingress, the sticky flag, the clear bit and a two-stage synchronizer in the bus strip, and the read terms ahead
  of the port buffers, and stitches the five new flops into scan chains of their own clocks. No cell is added,
  removed, moved or resized.
- Only the 57 changed nets are routed, with every other wire held, and spliced into the released DEF. The change
  remakes the masks of M2 to M7 and V1 to V6; the base layers, M1, V7, M8, V8 and M9 stay as released.
- The changed layout has a sign-off configuration of its own (`signoff/cli_rsrp_eco.toml`) with the same locked
  limits, a frozen table against the release 1.2 DEF and zero-change goals, and `make signoff` signs off both
  levels (design review E1 to E4).

Release 1.2 added the spare cells: 858 in 22 clusters of 39 LVT cells, placed by the data flow, tied, on their
clock's tree and held with `dont_touch` (specification, section Spare cells; design review S1 to S5).

The figures come from `make signoff RELEASE=1` on a clean clone of commit b68bf51 (run `release_1_3`), which
rebuilt release 1.2 from its RTL to the GDS, found it equal to the release 1.2 hashes, signed it off, made the
change in metal and signed off the changed layout, each under the release bars in both modes at SS, TT and FF on
extracted parasitics, with the project's own checks of both levels and the hand-off views of both. The record run
before it (`make signoff RECORD=1` on a clean clone of commit c8754e6) gave the same figures and the same GDS
and routed DEF at both levels. Every figure that involves the SRAMs rests on their abstract views (typical timing
only, power an estimate) and is an estimate. Releases 1.2, 1.1 and 1.0 remain at their commits below. Both runs
rebuilt release 1.2 from this commit's frozen RTL and scripts equal to its hashes; releases 1.1 and 1.0 were not
rebuilt in this pass.

| Release | Commit | GDS SHA-256 | Routed DEF SHA-256 | Record |
|---|---|---|---|---|
| 1.3 | b68bf51 | `617bb417e914989b...` | `1c566a3da06b7546...` | run `release_1_3` |
| 1.2 | 16d3d6b | `7602b72c16acea85...` | `a2193297d772c497...` | run `release_1_2` |
| 1.1 | 72585f7 | `e8d40ca3521d5206...` | `65ad987f85a924fa...` | run `release_1_1` |
| 1.0 | 68b04ea | | | run `release_1_0` |

| Target (requirements) | Result | Record |
|---|---|---|
| 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met: WNS +44.6 ps at SS (TT +226.6 ps, FF +277.4 ps), as in release 1.2; scan shift at 100 MHz +713.0 ps; estimate on SRAM paths | run `release_1_3` |
| Hold at SS and FF, 10 ps uncertainty | met: SS +22.6 ps, TT +13.2 ps, FF +7.4 ps, in both modes, as in release 1.2; estimate on SRAM paths | run `release_1_3` |
| Clock transition at most 60 ps (constraints, every clock network pin, every corner and mode) | met: worst network pin 50.4 ps at SS, 45.3 ps at TT, 44.2 ps at FF; worst register clock pin 44.7 ps at SS, 32.7 ps at TT (sign-off); the trees are release 1.2's, wire for wire | `make check-clock-slew`, runs `release_1_3`, `clock_slew` |
| Port registers within 30 ps of the mean clock arrival | 17.9 ps at SS (`clk`, 172 port registers), 12.8 ps (`hclk`, 330), with the three new port registers (release 1.2: 17.8 and 12.7 ps) | run `release_1_3` |
| Port budgets: tone 360 ps, report 510 ps, AHB 1.1 ns of 2.5 ns | in the constraints from the mean clock arrival; sdc, constrained and exceptions pass | run `release_1_2` |
| SLVT at most 25% of cells | 5.6% of logic cells at first placement (3,337 of 59,280), 4.7% on the final netlist (2,951 of 62,430), spares included | floorplan check, `make check-slvt`, run `release_1_2` |
| Starting utilization 53%, outline fixed at RTL freeze | 53.00% of the L at the first placement of the scan netlist, before the spares (54.5% with them and every placed cell); outline goal 27,823 um2 (27,750 to 27,900) | floorplan check, goals, runs `outline_53`, `release_1_2` |
| Signals on M1 to M7, M8 and M9 for power | signals and clocks on M2 to M7; M7 also has supply straps | routing check, run `first_route` |
| About 50,000 cells, L of 6, 8 or 12 | L = 6; 55,862 logic cells from synthesis, 62,549 placed cells after the tree and repair, 858 of them spares, 24 of which release 1.3 uses | runs `synthesis_lanes`, `release_1_3` |
| Accumulator loop in one cycle | RTL assertion, holds in every bench run; at SS every path into the accumulators has +95.3 ps or more | bench, run `release_1_2` |
| Residual read to write-back at most 8 cycles | exactly 5 cycles, RTL assertion | bench |
| Four neighbors within 4 ((24/L + 1) 816 + 64) cycles | 16,476 cycles against 16,576 at L = 6 (margin 100) | bench run `workload` |
| Static IR drop at most 3% per rail, 1.5 mW per SRAM | VDD 2.66%, VSS 2.60%, fed where the modem's grid lands on the M9 straps every 50 um; estimate | runs `release_1_2`, `release_1_3` |
| Power (no target) | 57.2 mW at TT on the workload, 38.5 mW of it in the SRAMs (57.19 mW in release 1.2, 57.20 in 1.3); estimate | run `release_1_3` |
| DRC (no class of error beyond a stock block's) and LVS | drc 0 markers on every draw; release 1.3: the 41 seeded draws of `make eco-drc-draws` cover all 258 windows of the L (commit 5ab61c0, working build at the release GDS), as 41 did on release 1.2; lvs clean | runs `release_1_3`, `drc_coverage` |
| Hand-off: GDS, LEF, Liberty for each corner, netlist, SDC | built by `make views` (release 1.2) and `make eco-views` (1.3, into `build/eco/views/`), with the routed DEF; each model within 0.21 ps optimistic and 0.84 ps pessimistic of flat timing; the abstract leaves the notch free, and 1.3's equals 1.2's pin for pin | runs `release_1_3`, `handoff_views` |
| Bit-exact against the reference model | every report, profile word read and residual summary in the bench runs; gate-level runs of the final netlist pass; the revision 1.3 bench checks ERRORS[5] in every read and ID 0x02 | bench, gatesim |
| Metal-only change (release 1.3) | 0 cells added, removed, resized or moved; 57 nets rerouted, every other wire held; masks M2 to M7 and V1 to V6 remade; the changed netlist proved equal to the patched RTL | run `release_1_3` |

## Status

The design is signed off at its targets at both levels and released as 1.3: `make signoff RELEASE=1` on a clean
clone of commit b68bf51 gave SIGNOFF PASS under the release bars for release 1.2 as rebuilt and for the changed
layout, with nothing open, in both modes at SS, TT and FF, and the project's own checks passed at both levels
(run `release_1_3`). `signoff/pending` is empty. The hand-off views and the commands that build them are listed
under Building and testing, and chip integration, with what release 1.3 changes, is described in
`doc/integration.rst`.

Closed:

- The specification, the interface description, the design review table (R1 to R26, S1 to S5, E1 to E4), the integration notes,
  the reference model and the full-size RTL: six lanes and nine SRAMs.
- A self-checking testbench, written from the specification, passes; coverage passes and runs in CI; the
  default mutant draw catches 28 of 30 and 18 of 20, and its four survivors are answered (run
  `default_survivors`).
- Synthesis, the L floorplan at 53.0%, SRAM rows and pins, the power grid, taps, scan swap, 16 chains stitched
  by location, fenced global placement, detailed placement, clock trees for `clk` and `hclk` with a trunk into
  the lanes, held to the clock transition limit at every pin, global and detailed routing on M2 to M7, repair
  on extracted parasitics, and the GDS.
- The hand-off views: an abstract of the L that leaves the notch free with the M9 straps as supply pins, timing
  models with the resets as asynchronous pins and the top's constraint file for their bounds and derate, all
  checked against flat timing and the routed DEF and against eight damaged copies (`make check-views`).
- The flow's routed repair and reports time as sign-off does, within 0.3 ps at SS, TT and FF (run
  `flow_timer`).
- The whole sign-off in both modes, and the project's own checks on the routed netlist.
- Spare cells for metal-only changes: 858 in 22 clusters, placed by the data flow, tied, clocked and held,
  their list committed, the reach bound met on the routed layout, and the spare check with its bad inputs
  (run `release_1_2`).
- DRC on every window of the L: the 41 seeds of `make drc-draws` each pass on the release 1.2 GDS (SHA-256
  `7602b72c...`) and together cover all 258 windows that hold part of the L; `make drc-draws` passed end to end
  on the working build at that GDS. The seeds are those of release 1.1 less nine and six new ones, chosen again
  because the draw follows the layout (run `drc_coverage`).
- Release 1.3, ERRORS[5] and ID 0x02 in metal: the patch to a copy of the RTL, the revision switch of the bench
  and model with the held-start, clear, same-cycle clear and reset cases, 42 hand-chosen mutants of the new
  lines all caught, the change stage from 24 spares with the other wiring held, the frozen check against the
  release 1.2 DEF (0 cells added, removed, resized or moved, 57 nets rerouted), the changed netlist proved equal
  to the synthesized patched RTL, the used-spare list read by the spare, floorplan and shift checks with its bad
  inputs, the views remade with the abstract equal to release 1.2's, and the masks that differ measured on the two
  GDS (design review E1 to E4, runs `eco_change`, `release_1_3`).
- DRC on every window of the L of the release 1.3 GDS (SHA-256 `617bb417...`): the 41 seeds of `make
  eco-drc-draws` each pass on it and together cover all 258 windows; the target ran end to end at commit 5ab61c0
  in the working build. Seed 32 drew one window other than on release 1.2, the other 40 the same (run
  `drc_coverage`).
- The second mutant draw's seven survivors are each proved to change nothing at the ports: four by `pdr`, three
  by lemmas of the unmutated design and a strengthened induction (`make mutant-proofs`, runs
  `bench_mutants_coverage`, `mutant_proofs_third`).

Open:

- The second mutant draw (`--seed 2`) still catches 13 of 20 control mutants, one short of the bar, since the
  sign-off command counts only its own proofs. Two of its survivors' proofs, and two of the default draw's
  (17, 97), hold only for compute resets of at least the specified 32 cycles: the lemma model shows that a
  two-cycle reset during a measurement can leave the despread's valid bit set behind a closed clock gate.
  An RTL sweep (`make short-reset`, run `short_reset`) of `rst_n` held over 0 to 34 clk edges at every cycle
  of a measurement finds no port difference from one edge on, 32 to 34 included. Only a pulse that spans no
  clk edge leaves the despread holding a pass's last tone: the next report then has a wrong peak tap (at six
  of eight offsets also a wrong RSRP), and a profile read before the next commit holds `ahb_hreadyout` low. At
  two other offsets a report queued before the pulse still leaves. The integration notes ask for a glitch-free
  `rst_n`; the netlist and the mutants under such a pulse were not examined (runs `mutant_proofs_third`,
  `default_survivors`).
- The bound on the regenerated estimate (survivor 28) is computed on the arithmetic of the specification, not
  proved on the RTL; the RTL's match to that arithmetic rests on the bench (run `default_survivors`).
- The abstract's `SIZE` is the bounding box of the L, since LEF has no other outline and the kit's technology LEF
  has no OVERLAP layer, so a top's placer sees the notch as taken; the integration notes say what the top must do.
  At trial tops the router reaches all 226 signal pins of one copy in each of R0, MY, MX and R180, and of four
  copies around a shared pocket, without violations (`make check-top-access`, run `top_access`). The four-copy
  arrangement first given in the integration notes abutted the copies, which leaves the east copies' M5 pins 0.012
  um off the tracks; the notes now keep them 3.036 um apart. The abstract states no `SYMMETRY`, and a placer that
  holds a macro to its LEF symmetry was not tried with the mirrored copies.
- The command's rtl check rests the next states of 1,485 of 8,819 registers on random simulation; the
  equivalence proofs (synthesis netlist against the routed one, and the project's own of the routed netlist
  against the RTL) are complete.
- The command adds the budgeted 1.5 mW per SRAM to the power that each SRAM's Liberty already states (about
  2.8 mW), so the IR drop counts about 4.3 mW an SRAM, more than the budget. The block's drop from the landings
  (2.66% on VDD) leaves 0.34% of the 3% for the modem's grid (integration notes).
- The router reports 72 markers where the tone pins touch the notch wall, since it counts the notch as wide
  metal; each is the pin's end against the notch and breaks no rule, and the sign-off routing, drc and lvs
  checks find nothing there (run `tone_pins`).
- Setup at SS is 8.8 ps lower than in release 1.0 (+44.6 against +53.4 ps; release 1.1 had +46.0), where the
  tree of release 1.1 on has lane branches that differ more; the branches were not balanced by hand (runs
  `clock_slew`, `release_1_2`).
- The released routed DEF, from which a metal-only change starts, is not committed: the requirements keep
  routed databases out of the repository. It ships with the hand-off views, and its SHA-256 and the GDS's are
  committed (`runs/release_1_2.sha256`) and checked by `make check-release`. A change can start from a rebuild
  only where that check passes, so it still depends on the archived file if the tools drift.
- The spares hold no flop with an asynchronous reset, the kind of the AHB front end's 25 flops; a fix there
  uses a spare scan flop on the synchronized fabric reset.
- After release 1.3, 834 spares are left and `bus0` has none of its four flops. The unused spares reach every
  logic cell within 45 um for inverters, buffers and gates, but 12 logic cells, 4 `clk` registers and 48 `hclk`
  registers of the bus strip's west end have their nearest spare flop of their clock 45 to 51.9 um away (run
  `release_1_3`). The bound holds for the spares as inserted; a later change at the bus strip's west end takes
  its flops from `bus1`.
- The release 1.3 routed DEF is not committed either: it ships with the views of the change
  (`build/eco/views/cli_rsrp_routed.def.gz`), and its SHA-256 and the GDS's are in `runs/release_1_3.sha256`,
  checked by `make check-eco-release`.
- The revision 1.3 bench places the cycle of a clear against a flag's set by repeating each bus transfer at the
  same `hclk` to `clk` phase, and to place the last offered cycle it withdraws an offered tone before it
  transfers, which the interface says a source does not do. It also requires ERRORS[5] to survive a clear
  exactly as ERRORS[0] does, which is stricter than the interface's free order of a few cycles.

There is one level, a flat macro, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen. No report, review or failing test of this pass asked for an RTL change. Later RTL changes need
a reason from a report, a review or a failing test. The freeze fixes the outline, which replaced the first
frozen L (163.08 x 169.02 um, 53.5%) once, to meet the 53% (run `outline_53`):

| Outline | Value |
|---|---|
| die polygon (um) | (0, 0), (163.566, 0), (163.566, 93.69), (98.118, 93.69), (98.118, 170.1), (0, 170.1) |
| core polygon (um) | (1.08, 1.08), (162.486, 1.08), (162.486, 92.61), (97.038, 92.61), (97.038, 169.02), (1.08, 169.02) |
| bounding box | 163.566 x 170.1 um (27,823 um2; the notch is 65.448 x 76.41 um) |
| die area | 22,822 um2 of L |
| utilization | 53.00% of the L (scan netlist with taps and SRAMs, 11,717 um2 over 22,106 um2 of core, at the first placement) |

## Building and testing

The test command, which continuous integration runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, then the flow through global
placement, scan stitching, the spare cells and legal placement, the sign-off command's early run on the placed
DEF, the floorplan and scan check, and the committed spare list against the build's. A constraint that matches nothing stops the stage whose log shows it, a supply pin on
no net stops the grid stage, an unconstrained endpoint fails the early run, and an illegal macro fails the
floorplan check. Then come the equivalence proof of the placed netlist against the RTL, the scan shift
simulation and the four-state reset check. Each of the project's own checks also runs on a bad input, where it
must fail. Release 1.3's lock, design, bench and coverage checks run on the patched RTL between the first two
parts. It takes about 16 minutes on 8 threads.

    make signoff

rebuilds every stage from the RTL to the GDS (`build/final/cli_rsrp.gds`, from `build/place/13_eco.def`), runs
`signoff run signoff/cli_rsrp.toml` in full, and then the floorplan, scan shift, reset and equivalence checks on
the routed netlist, the hand-off views with their check, the spare check, the SLVT share, and `make check-clock-slew`, which reads the slew at
every pin of both clock networks at SS, TT and FF in both modes against the constraints' 60 ps clock-path limit
(with two damaged runs, `make check-clock-slew-bad`, that must fail). It then makes release 1.3's change and
signs it off with its own checks (`make eco-signoff`, below). It fails if any part fails, and takes about two
hours on 8 threads. `RECORD=1` renews `runs/signoff.csv`. `RELEASE=1` applies the release bars, under which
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
| release 1.3: GDS, routed DEF | `build/eco/cli_rsrp_eco.gds`, `build/eco/views/cli_rsrp_routed.def.gz` | `make eco`, `make eco-views` |
| release 1.3: the views as above | `build/eco/views/` | `make eco-views` |
| list of used spares | `doc/spare_cells_used.tsv` | `make used-spare-list`, committed |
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
(`runs/release_1_2.sha256` unless `RELEASE_HASHES` names another), and `make check-release-bad` requires the
hashes of release 1.1 to fail. `make views` also writes the routed DEF, compressed, as
`build/views/cli_rsrp_routed.def.gz`, from which a metal-only change starts.

`make eco` makes release 1.3's change on the release 1.2 database: it checks the routed DEF and GDS against
`runs/release_1_2.sha256`, runs the change stage (`eco/metal_change.tcl`), splices the changed nets into the
released DEF (`build/eco/cli_rsrp_eco.def`), streams the GDS and reports routed timing at SS, TT and FF. `make
eco-signoff` (part of `make signoff`) runs `signoff run signoff/cli_rsrp_eco.toml` and the change's own checks:
the equivalence proof against the synthesized patched RTL (`build/eco/synth`), `make check-used-spare-list`,
`check-eco-spares`, `check-eco-floorplan` and `check-eco-scan` with their bad inputs, `eco-reset`, `eco-views`
(the views into `build/eco/views/` and their check), `eco-clock-slew`, `eco-report` (the new nets and paths at
every corner and mode), `eco-masks` (the two GDS compared layer by layer) and `eco-mutants` (the new lines'
mutants). `make used-spare-list` renews `doc/spare_cells_used.tsv`, `make check-eco-release` compares a build's
changed layout with `runs/release_1_3.sha256`, and `make eco-drc-draws` runs the seeded drc draws on the 1.3 GDS.

`make mutant-proofs` proves, one survivor at a time, that the survivors of both mutant draws change nothing at
the ports, with the bound on the regenerated estimate, and requires each method to find its bad inputs
different. It is not part of CI, takes about two hours, and fails while any of these proofs is undecided.

`make short-reset` holds `rst_n` low over 0 to 34 clk edges at every cycle of a measurement in an RTL simulation,
and compares the ports afterwards with a cleanly reset block. It fails where a reset of the specified 32 edges or
more differs, and requires a copy of the RTL whose datapath clock gate stays shut in reset to fail. It is not
part of CI (about 7 minutes on three cores).

`make drc-draws` runs the 41 seeded drc draws of the release on the final GDS, 4 cores a draw, and counts with
`scripts/drc_windows.py` the windows of the L that they cover. It fails while a window of the L is left
uncovered, or if one draw alone covers them all, and is not part of CI (10 to 15 minutes a draw).

Tools the project needs: the `signoff` command, Verilator, OpenROAD, Yosys, KLayout with its Python module,
Python 3 with NumPy (only to regenerate the constant tables), GNU make and bash, and the synthesis,
place-and-route, simulation and equivalence tools described in `tools/`. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is rebuilt from the committed files.
