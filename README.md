# cli_rsrp: CLI SRS-RSRP engine with successive cancellation

`cli_rsrp` is the cross-link interference SRS-RSRP engine of a 5G TDD handset modem, built as one flat hard
macro on ASAP7. It takes the comb-4 sounding tones of an OFDM symbol from the downlink FFT (up to 816 tones),
measures the RSRP of up to five configured neighbor resources strongest first, and removes each measured
resource from the tones before it measures the next. The compute clock `clk` runs at 983.04 MHz and the
AHB-Lite fabric clock `hclk` at 400 MHz. The macro holds nine SRAMs (two ping-pong sets of four
`fakeram7_256x32` for the residual tones and one `fakeram7_128x64` for the delay profiles) and six correlator
lanes. The modem places four copies, one per receive antenna.

![placed layout](doc/layout.png)

The specification, the interface description (ports and registers) and the design review table are in `doc/`.
Run records are in `runs/`, named by run below. Which tool runs each step, and their versions, is described in
`tools/`.

## Targets and results

The figures come from commit 843f30a: the CI run (`make ci` from a clean clone) and `make place` on that
commit, and the clock-tree stage of commit 9bcdebc run on that placement, recorded in `runs/`. Figures at placement use ideal clocks and placement wire estimates, so they are
not sign-off figures, and every figure that involves the SRAMs rests on their abstract views and is an
estimate.

| Target (requirements) | Result | Record |
|---|---|---|
| 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | placed: WNS +18.7 ps, TNS 0 (placement goal -51 ps); after the clock tree and repair: +23.6 ps; not routed | runs `placement_regions`, `clock_tree` |
| Hold at SS and FF, 10 ps uncertainty | placed: SS +5.5 ps, FF -15.0 ps on SRAM inputs; after the clock tree and 1,504 hold cells: SS +19.4 ps, FF +4.7 ps; not routed | runs `placement_regions`, `clock_tree` |
| Clock-pin slew at most 60 ps (sign-off, ASAP7) | 44.2 ps worst at SS after the tree, with placement wire estimates; TT not measured | run `clock_tree` |
| Port budgets: tone 360 ps, report 510 ps, AHB 1.1 ns of 2.5 ns | in the constraints from the mean clock arrival; the early sign-off run passes sdc, constrained and exceptions | CI |
| SLVT at most 25% of cells | 6.5% of logic cells | CI, floorplan check |
| Starting utilization 53% | 53.5% of the L (scan netlist, taps and SRAMs at first placement; the L was sized to 53.0% before the last RTL changes) | CI, floorplan check |
| About 50,000 cells, L of 6, 8 or 12 | L = 6, nearest 50,000 at the first synthesis (55,444 against 61,413 at 8 and 73,310 at 12); 55,969 cells now | run `synthesis_lanes` |
| Accumulator loop in one cycle | RTL assertion, holds in every bench run | CI, bench |
| Residual read to write-back at most 8 cycles | exactly 5 cycles, RTL assertion | CI, bench |
| Four neighbors within 4 ((24/L + 1) 816 + 64) cycles | 16,476 cycles against 16,576 at L = 6 (`FIGURE four_neighbor_cycles`) | CI, bench run `workload` |
| Static IR drop at most 3% per rail | not run (no routed layout) | |
| Bit-exact against the reference model | every report, profile word read and residual summary in the 12 bench runs | CI, bench |

## Status

Closed:

- The specification, the interface description, the design review table (R1 to R20), the reference model and
  the full-size RTL: six lanes and nine SRAMs.
- A self-checking testbench of 12 runs, written from the specification, passes; coverage passes, and the
  default mutant draw catches 28 of 30 and 18 of 20 (run `bench_mutants_coverage`).
- Synthesis, the L floorplan, SRAM rows and pins, power grid, taps, scan swap, 16 chains stitched by location,
  every unit fenced in its floorplan region during global placement, and detailed placement with setup met at
  SS before the clock tree.
- The placed netlist is proved equal to the RTL (run `equivalence`).
- The floorplan and scan check, the scan shift simulation through all 16 chains and the four-state reset check
  pass on the placed netlist, and each fails on its bad input.

Open (each item of the sign-off is listed in `signoff/pending`):

- Routing, GDS, power, IR drop and the whole sign-off run. The clock trees are built and setup and hold are
  repaired at both corners (`make cts`), but only with placement wire estimates. The design is not signed
  off.
- A second mutant draw (`--seed 2`) catches 13 of 20 control mutants, one short of the bar; the survivors left
  are register loads in cycles where the value is unused, argued from the RTL but not proved.
- The first synthesis sized the L at 53.0%; the RTL changes since (the regeneration split and the equivalence
  clean-up) put it at 53.5%. The outline is fixed at RTL freeze, which is not declared yet.

## Building and testing

The test command, which continuous integration runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, then the flow through global
placement, scan stitching and legal placement, the sign-off command's early run on the placed DEF, and the
floorplan and scan check. A constraint that matches nothing stops the stage whose log shows it, a supply pin on
no net stops the grid stage, an unconstrained endpoint fails the early run, and an illegal macro fails the
floorplan check. Then come the equivalence proof of the placed netlist against the RTL, the scan shift
simulation and the four-state reset check. Each of the project's own checks also runs on a bad input, where it
must fail. It takes about 12 minutes on 8 threads. `make place` adds the timing reports at SS and FF, and
`make picture` draws `doc/layout.png`, and `make cts` builds the clock trees and repairs setup and hold at SS and
FF. The flow stops there for now.

Tools the project needs: the `signoff` command, Verilator, OpenROAD, Yosys, KLayout, Python 3 with NumPy (only
to regenerate the constant tables), GNU make, and the synthesis, place-and-route, simulation and equivalence
tools described in `tools/`. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and is rebuilt from the committed files.
