# cli_rsrp: CLI SRS-RSRP engine with successive cancellation

`cli_rsrp` is the cross-link interference SRS-RSRP engine of a 5G TDD handset modem, built as one flat hard
macro on ASAP7. It takes the comb-4 sounding tones of an OFDM symbol from the downlink FFT (up to 816 tones),
measures the RSRP of up to five configured neighbor resources strongest first, and removes each measured
resource from the tones before it measures the next. The compute clock `clk` runs at 983.04 MHz and the
AHB-Lite fabric clock `hclk` at 400 MHz. The macro holds nine SRAMs (two ping-pong sets of four
`fakeram7_256x32` for the residual tones and one `fakeram7_128x64` for the delay profiles) and six correlator
lanes. The modem places four copies, one per receive antenna.

![routed layout](doc/layout.png)

The picture shows the routed layout, the L with its notch in the north-east, with the signal and clock wires
drawn over the registers of each unit in its colour. The two rows of four residual SRAMs lie above the notch's
inner corner and in the south arm, and the profile SRAM in the north-west corner.

The specification, the interface description (ports and registers) and the design review table are in `doc/`.
Run records are in `runs/`, named by run below. Which tool runs each step, and their versions, is described in
`tools/`.

## Targets and results

The figures come from `make signoff RECORD=1` on commit 054410c (run `signoff_first`), repeated with the same
figures on commit e8c095c (run `handoff_views`), which rebuilt every stage
from the RTL to the GDS and ran the whole sign-off in both modes at SS, TT and FF on extracted parasitics, and
from the project's own checks in the same run. Every figure that involves the SRAMs rests on their abstract
views (typical timing only, power an estimate) and is an estimate.

| Target (requirements) | Result | Record |
|---|---|---|
| 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | met: WNS +47.7 ps at SS (TT +195.3 ps, FF +252.9 ps); scan shift at 100 MHz +708.4 ps; estimate on SRAM paths | run `signoff_first` |
| Hold at SS and FF, 10 ps uncertainty | met: SS +21.0 ps, TT +11.5 ps, FF +7.0 ps, in both modes; estimate on SRAM paths | run `signoff_first` |
| Clock-pin slew at most 60 ps at TT (sign-off, ASAP7) | 24.1 ps at TT; 43.7 ps at SS in the flow's report | runs `signoff_first`, `first_route` |
| Port registers within 30 ps of the mean clock arrival | 9.1 ps at SS, 6.9 ps at TT, 5.5 ps at FF (`clk`); under 3.5 ps (`hclk`) | run `signoff_first` |
| Port budgets: tone 360 ps, report 510 ps, AHB 1.1 ns of 2.5 ns | in the constraints from the mean clock arrival; sdc, constrained and exceptions pass | run `signoff_first` |
| SLVT at most 25% of cells | 6.5% of logic cells at first placement, 7.9% of the 61,632 routed cells | floorplan check, run `signoff_first` |
| Starting utilization 53%, outline fixed at RTL freeze | 53.5% of the L at the first placement of the scan netlist; frozen below | floorplan check |
| Signals on M1 to M7, M8 and M9 for power | signals and clocks on M2 to M7; M7 also has supply straps, 5% of its tracks | routing check, run `first_route` |
| About 50,000 cells, L of 6, 8 or 12 | L = 6 (55,444 cells at the first synthesis against 61,413 at 8 and 73,310 at 12); 55,862 logic cells from synthesis, 61,632 placed cells after the tree and repair | runs `synthesis_lanes`, `signoff_first` |
| Accumulator loop in one cycle | RTL assertion, holds in every bench run | bench |
| Residual read to write-back at most 8 cycles | exactly 5 cycles, RTL assertion | bench |
| Four neighbors within 4 ((24/L + 1) 816 + 64) cycles | 16,476 cycles against 16,576 at L = 6 (margin 100) | bench run `workload` |
| Static IR drop at most 3% per rail, 1.5 mW per SRAM | VDD 2.55%, VSS 2.64%, fed where the modem's grid lands on the M9 straps every 50 um; estimate | run `signoff_first` |
| Power (no target) | 57.4 mW at TT on the workload, 38.5 mW of it in the SRAMs; estimate | run `signoff_first` |
| DRC (no class of error beyond a stock block's) and LVS | drc 0 markers on 58 of 289 windows, lvs clean, no router marker | run `signoff_first` |
| Hand-off: GDS, LEF, Liberty for each corner, netlist, SDC | built by `make views`; each model within 0.23 ps optimistic and 20.6 ps pessimistic of flat timing; the LEF keeps the bounding box | run `handoff_views` |
| Bit-exact against the reference model | every report, profile word read and residual summary in the 12 bench runs; gate-level runs of the final netlist pass | bench, gatesim |

## Status

The design is signed off at its targets for this pass: `make signoff` gives SIGNOFF PASS, and the scan shift,
reset, floorplan and equivalence checks pass on the routed netlist. `signoff/pending` is empty.

Closed:

- The specification, the interface description, the design review table (R1 to R22), the reference model and
  the full-size RTL: six lanes and nine SRAMs.
- A self-checking testbench of 12 runs, written from the specification, passes; coverage passes and runs in
  CI; the default mutant draw catches 28 of 30 and 18 of 20 (run `bench_mutants_coverage`).
- Synthesis, the L floorplan, SRAM rows and pins, the power grid, taps, scan swap, 16 chains stitched by
  location, fenced global placement, detailed placement, clock trees for `clk` and `hclk` with a trunk into the
  lanes, global and detailed routing on M2 to M7, repair on extracted parasitics, the GDS, and the hand-off
  views (abstract, timing model and SPEF for each corner, netlist and constraints), checked against flat
  timing (`make check-views`).
- The whole sign-off in both modes, and the project's own checks on the routed netlist.

Open:

- The abstract LEF (`make views`) keeps the bounding box of the L and blocks every layer over the notch too,
  because the abstract writer draws no L outline and the kit's technology LEF has no OVERLAP layer. The
  timing models lose the 1 ns bound on `rst_n` and `hresetn`, which become plain setup checks, and their delay
  arcs carry no on-chip variation.
- A second mutant draw (`--seed 2`) catches 13 of 20 control mutants, one short of the bar. Its seven survivors
  change nothing at the ports. Four of them are proved so by `make mutant-proofs`, and the proofs of the other
  three (the reciprocal in `seq_gen`, `below_kept` and `report_below`) stay undecided after 600 s each (run
  `bench_mutants_coverage`).
- The drc check runs on 58 of the die's 289 windows a draw. Five draws (the default and seeds 2 to 5) passed;
  how many windows they cover together was not counted (run `signoff_first`).
- The command's rtl check rests 1,482 of 26,975 compare points on random simulation; the equivalence proofs
  (synthesis netlist against the routed one, and the project's own of the routed netlist against the RTL) are
  complete.
- The command adds the budgeted 1.5 mW per SRAM to the power that each SRAM's Liberty already states (about
  2.8 mW), so the IR drop counts about 4.3 mW an SRAM, more than the budget.
- The router reports 72 markers between the tone pins and the notch of the die, which it treats as an
  obstruction; the sign-off routing check, drc and lvs find nothing there (run `first_route`).
- The flow's routed timing report reads setup 26 ps worse at SS than the sign-off command. On the same
  netlist, SPEF and constraints OpenROAD's timer reads the sign-off figure; the router's own timer gives two
  cells of the worst path (OA33x2, AO32x1) 4 to 5 ps more delay each. Which is right was not settled.

There is one level, a flat macro, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen as of this pass. The pass called for no RTL change: no report, review or failing test asked for
one. Later RTL changes need a reason from a report, a review or a failing test. The freeze fixes the outline:

| Outline | Value |
|---|---|
| die polygon (um) | (0, 0), (163.08, 0), (163.08, 92.88), (97.848, 92.88), (97.848, 169.02), (0, 169.02) |
| core polygon (um) | (1.08, 1.08), (162.0, 1.08), (162.0, 91.8), (96.768, 91.8), (96.768, 167.94), (1.08, 167.94) |
| bounding box | 163.08 x 169.02 um (27,564 um2; the notch is 65.23 x 76.14 um) |
| die area | 22,597 um2 |
| utilization | 53.5% of the L (scan netlist with taps and SRAMs, 11,716 um2, at the first placement) |

## Building and testing

The test command, which continuous integration runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, then the flow through global
placement, scan stitching and legal placement, the sign-off command's early run on the placed DEF, and the
floorplan and scan check. A constraint that matches nothing stops the stage whose log shows it, a supply pin on
no net stops the grid stage, an unconstrained endpoint fails the early run, and an illegal macro fails the
floorplan check. Then come the equivalence proof of the placed netlist against the RTL, the scan shift
simulation and the four-state reset check. Each of the project's own checks also runs on a bad input, where it
must fail. It takes about 12 minutes on 8 threads.

    make signoff

rebuilds every stage from the RTL to the GDS (`build/final/cli_rsrp.gds`, from `build/place/13_eco.def`), runs
`signoff run signoff/cli_rsrp.toml` in full, and then the floorplan, scan shift, reset and equivalence checks on
the routed netlist. It fails if any part fails, and takes about 25 minutes. `RECORD=1` renews
`runs/signoff.csv`. Single stages: `make place`, `make cts`, `make route` (with routed timing reports at SS, TT
and FF), `make gds`, `make feed-points` (regenerates `signoff/feed_points.toml` from the grid) and `make
picture` (draws `doc/layout.png`).

`make views` writes the hand-off views into `build/views/` from the routed database and builds the GDS. Each
corner (SS, TT and FF) gets a timing model (`cli_rsrp_ss.lib` and so on) and its extracted SPEF, written in a
session of its own. The SS session also writes the abstract `cli_rsrp.lef`, the netlist `cli_rsrp.v` without
fill, decap and tap cells, and the constraints of both modes as read at SS (`cli_rsrp.sdc`,
`cli_rsrp_shift.sdc`). The models are written in functional mode without the inputs' driving cell. Their delay
arcs carry no on-chip variation, so the top must apply its own derate to them, while their setup and hold
checks already include it. `make check-views` reads each model and the abstract back alone and compares them
with flat timing of the final netlist on the same SPEF and with the routed DEF, and `make check-views-bad` runs
the same check on a model with one pin removed, which must fail.

`make mutant-proofs` proves, one survivor at a time, that the surviving control mutants of the second mutant
draw change nothing at the ports, and requires the same proof to find a caught mutant of that draw different.
It is not part of CI, takes about an hour, and fails while any of these proofs is undecided.

Tools the project needs: the `signoff` command, Verilator, OpenROAD, Yosys, KLayout with its Python module,
Python 3 with NumPy (only to regenerate the constant tables), GNU make and bash, and the synthesis,
place-and-route, simulation and equivalence tools described in `tools/`. The ASAP7 platform is read in place
from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is rebuilt from the committed files.
