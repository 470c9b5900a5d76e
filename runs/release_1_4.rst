Release 1.4
===========

Release 1.4 builds release 1.3's function from the RTL on a new layout, with two faults of the AHB-Lite side
mended and two project checks made as strong as they claim. The outline, pins, clocks, budgets and flow
settings are those of release 1.3, apart from the two flow changes below that the new layout needed.

Faults of release 1.3
---------------------

Two bench tests were added from the interface description, each in an existing run (the sign-off command takes
at most 12 bench runs), and run on release 1.3's RTL (the RTL of commit b68bf51 with its ``eco/rtl.patch``) and
on the mended RTL:

- ``commit_traffic`` now also writes COMMIT and, in the next address phase, RES_CFG0 of resource 1 (and, as a
  second variant, COMMIT again), with configuration A active and B pending, then sends an 816-tone symbol. Two
  more variants put one IDLE cycle between the writes.
- ``reset_compute`` now also reads STATUS in every ``hclk`` cycle across six compute resets of 32 cycles at
  different ``hclk`` phases, after three commits and 40 measured symbols, and in a second pass at the same
  phases alternates STATUS and SYMBOLS so that a SYMBOLS read falls on the first cycle of STATUS[3] = 1.

On release 1.3's RTL both fail in the sign-off command's bench check, and the other ten runs pass:

.. code-block:: text

    ERROR RES_CFG0 write in the data phase of a COMMIT write: OKAY with 0 wait states, expected the two-cycle ERROR
    ERROR pending configuration after a RES_CFG0 write in the data phase of a COMMIT write: read 803c0064 from 110,
        expected 8030000c
    ERROR report symbol 0 resource 1: got {sym 0 tag 2 r 1 ... peak 10 rsrp 115}, expected {... peak 3 rsrp 84523391}
    ERROR COMMIT write in the data phase of a COMMIT write: OKAY with 0 wait states, expected the two-cycle ERROR

    ERROR reset point 0, STATUS only, STATUS read 5 (first cycle of STATUS[3]): 00000038, [7:4] must read 0 while
        bit 3 is 1
    ERROR reset point 0, alternating, SYMBOLS read 5 (first cycle of STATUS[3]): 00000028, must read 0 while
        STATUS[3] is 1

The committed symbol was measured as M 60 at start 100, a configuration that software never committed, and
with no error flag. Every reset point failed in both passes. The controls with an IDLE cycle passed.

Causes and mends:

- ``ahb_slave`` decided ERROR in the address phase from ``commit_outstanding``, which rises only at the edge
  that ends the COMMIT write's data phase. The transfer whose address phase is that data phase was taken as a
  plain access and wrote the pending registers one ``hclk`` cycle after the request rose, while the ``clk`` side
  could already read them for the rule check, the constants and the copy. The decode now takes
  ``commit_outstanding || commit_start`` wherever a request is decided.
- ``config_regs`` cleared the tag and the count read registers at the ``hclk`` edge after the reset view rose,
  while STATUS[3] reads the reset view itself, so for one cycle STATUS[3] read 1 beside the old tag and count.
  The same cycle could also hold a mixture of Gray bits captured across the reset's jump. The register read now
  forces STATUS[7:4] and SYMBOLS to 0 while the reset view is 1. The reset view lags the counts' first capture of
  the jump by one edge at most, and the extra count stage covers that edge.

On the mended RTL every bench run passes, on the RTL and on the netlists (sign-off bench and gatesim). The
revision switch of the bench and the model, which served release 1.3's patched copy, is gone.

Checks made as strong as they claim
-----------------------------------

- ``make check-floorplan`` piped the check through ``tee`` and ``grep`` and required only that no FAIL line was
  printed, so a script error after the first PASS lines passed it. It now requires exit 0 and the last line
  ``floorplan check: all passed``. A copy of the check stopped by an error after its first two PASS lines,
  with no FAIL line, fails it (``tests/cases/floorplan_stopped.tcl``, in ``make check-floorplan-bad``):

  .. code-block:: text

      PASS outline: L of 163.566 x 170.100 um ... equal to the frozen outline
      PASS utilization: scan netlist with taps and SRAMs 11722 um2 over 22106 um2, 53.03% of the L ...
      Error: check_floorplan.tcl, 136 damage: check stopped after two PASS lines

- The shift-mode reason of the reset crossings in both sign-off configurations said that the raw resets reach
  only the synchronizers' clears and the output gates. ``hresetn`` also clears the AHB front end's flops, which
  the reason now names.

Layouts
-------

The first layout of the mended RTL met every target in the sign-off command (all checks passed but the record,
whose wire length and excepted endpoints had moved by more than its 2%) and in the project's own checks, but its
abstract differed from release 1.3's in 162 blocks: the pin placer orders the report, bus, reset and scan pins
within their spans by the netlist, and the netlist had changed. The top routes to the released pins, so the pin
stage now places those pins from a table written from release 1.2's routed DEF (``flow/pin_places.tsv``, by
``scripts/pin_table.py``). The tone pins and ``clk`` were already placed by rule. With it the abstract equals
release 1.3's (``scripts/lef_equal.py``: header, 228 pins and the obstructions equal).

The record run of that layout (commit 39cf73c) passed the sign-off command, and the record was written, but the
spare check failed the reach bound:

.. code-block:: text

    FAIL reach_flop: worst 46.63 um from _100191_ at (4.266, 139.455) to spare_peak1_flop_0, 49 of 61284 logic
        cells over 45 um
    FAIL reach_complex: worst 48.71 um from _100191_ at (4.266, 139.455) to spare_fifo0_aoi22_1, 116 of 61284
        logic cells over 45 um

The anchors stand at the mean of their units' registers, and with the new netlist the upper peak registers sat
further east, so ``peak1`` moved 15 um east, and the gates at the west edge below the profile SRAM (x 4 to 8 um,
y 137 to 141 um) were left up to 48.7 um from the nearest spare of a kind (49 to 116 logic cells over 45 um,
by kind). The spare stage now holds the anchors to the reach: it measures every logic
cell of the global placement outside the notch against them and pulls the nearest anchor toward any cell more
than 38 um away, which moved ``fifo0`` 13.5 um north and ``peak1`` 2.6 um west. A first try that put each
anchor at the centre of its part's extent passed too, but moved ``ingress0`` 24 um away from the tone pins and
left 44.1 um at worst, so it was not kept.

=============================  =======================  =======================  =======================  =======================
figure                         release 1.3              first layout             release pins             release 1.4
=============================  =======================  =======================  =======================  =======================
setup, SS / TT / FF (ps)       +44.6 / +226.6 / +277.4  +41.0 / +214.4 / +264.3  +57.0 / +219.9 / +270.1  +28.4 / +206.8 / +259.4
hold, SS / TT / FF (ps)        +22.6 / +13.2 / +7.4     +22.7 / +13.0 / +6.7     +21.2 / +8.6 / +5.7      +22.9 / +13.1 / +7.0
abstract equal to release 1.3  yes                      no (162 blocks)          yes                      yes
spare reach, worst (um)        41.2                     42.2                     48.7 (fails)             38.5
wire (um)                      392,539                  400,082                  390,884                  398,511
power at TT (mW)               57.20                    57.22                    57.18                    57.11
=============================  =======================  =======================  =======================  =======================

All figures are the sign-off command's: the first layout from a sign-off run in the working build, the second from the record run of commit 39cf73c, release 1.4 from the record and release runs below.

Sign-off
--------

Two runs, each on a clean clone with an empty build folder and an empty HOME, built every stage from the RTL to
the GDS, ran the whole sign-off in both modes at SS, TT and FF, and then the project's own checks with their
bad inputs, ``make views`` and the view check:

- ``make signoff RECORD=1`` on commit c7deeb0 (30 minutes), which renewed release 1.4's rows of
  ``runs/signoff.csv`` and passed every part;
- ``make signoff RELEASE=1`` on commit c8c446f, which adds only that record to c7deeb0, and passed every part.

The verdict of the release run, in the order the checks ended:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  crossings    7 of 7 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  slack        42 of 42 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 588 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  rtl          7 of 7 items passed, 1366 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cli_rsrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The crossings check passed with the pending registers' waiver, which the mended decode makes true. The mutant
draw caught 28 of 30 and 18 of 20 control mutants. Its four survivors are the same four changes as in earlier
releases (run ``default_survivors``), but the draw now numbers the unreachable clamp of ``estimate_i`` 30 in
place of 28, so the survivors are 17, 30, 96 and 97.
Both clones and the working build wrote the same routed DEF and GDS, which are ``runs/release_1_4.sha256``:

.. code-block:: text

    255e7e3176a54d803e6bebde5c6ed58c4f0a2a52c6030f35b5150c46ad0e669e  place/13_eco.def
    60c0b57f9fbe5c22d4af341bbc935c0ef81fce052753bbf51a31c5cda3dd4cee  final/cli_rsrp.gds

The release run's ``build/views/cli_rsrp_routed.def.gz`` (SHA-256 ``62a26137...``, 10.1 MB) is the released DEF
from which a metal-only change starts. It is not committed, and ships with the views. The release run took 40
minutes, beside four drc draws and the continuous integration run.

Project checks
--------------

Every own check passed in both runs, each bad input failing for its reason. From the record run:

.. code-block:: text

    floorplan check: all passed
    PASS scan_chains: 16 chains, 0 to 14 on clk and 15 on hclk, 8797 flops, at most 562 a chain, 88 unused spare flops apart
    scan shift: PASS
    reset xcheck: PASS
    SS PASS model_timing: 836 port times against flat timing, 4 of them reset bounds: optimistic by at most 0.26 ps
    PASS clock_slew SS func clk: 9321 pins (778 tree, 24 gate, 8519 sink, 0 data), limit 60 ps
    PASS reach_complex: worst 38.53 um from hold6494 at (20.115, 168.075) to spare_peak1_aoi22_1, 0 of 61279 logic cells over 45 um
    spare check: PASS
    slvt share: PASS (5.46% of logic cells, limit 25%)

The equivalence checker proved the routed netlist equal to the RTL, register by register with ``scan_en`` held
at 0. ``scripts/lef_equal.py`` found the abstract equal to release 1.3's (a rebuild of commit b68bf51, whose
release 1.2 DEF and GDS matched their hashes), and ``make check-top-access`` passed all eight copies of the
five trial tops on it.

The accumulator loop was timed apart on the working build's netlist and SPEF of this layout, with the
functional constraints at SS and propagated clocks, by a ``report_checks`` in the timer to the D pins of the
336 accumulator registers of the six lanes (a query typed for this record, not a project script). The worst path
starts at lane 0's ``term_first`` and ends at ``accumulator_q[8]``, with +92.7 ps (release 1.2: +95.3 ps).

Not done in these runs
----------------------

- drc ran on the default draw of 62 windows in each sign-off run, and passed. The seeded draws of ``make
  drc-draws`` ran on the working build's GDS, the same file as these runs', not in the clean clones: the 41
  seeds of release 1.3 left three windows of the L, three more seeds cover them, and all 44 pass (run
  ``drc_coverage``, section Release 1.4).
- ``make mutant-proofs`` was not run on release 1.4's RTL in these runs (it ran later, section After the
  release). The second mutant draw was, in the working build at
  commit fe4f171 (``signoff run signoff/cli_rsrp.toml --only mutants --seed 2``, 14 minutes): 27 of 30 over all
  modules and 13 of 20 in control, one short of the bar as before, with the same seven control survivors as in
  run ``mutant_proofs_third`` (91, 92, 97, 99, 107, 108 and 109, at the same lines but one, which moved down a
  line). Its three survivors over all modules (17, a clock gate's test enable inverted; 26, bit 7 of the report
  word held at 0; 28, ``hold_valid`` of the residual buffer held at 1) pass that part's bar and were not examined
  in this pass. ``make short-reset`` ran again too (run ``short_reset``).
- The ID register still reads 0x02, so software cannot tell release 1.4 from 1.3; no change to it was asked for.

After the release
-----------------

``make signoff`` ran in the working build at commit dd2900c, with the bench of run ``bench_cases``, in 37 minutes:
SIGNOFF PASS (29 passed, not under the release bars) and every project check passed. The routed DEF and the GDS
that it rebuilt match ``runs/release_1_4.sha256`` (``make check-release``: both OK).

``make mutant-proofs`` ran on release 1.4's RTL (unchanged since commit c8c446f) in the working build at commit
350d627, and passed (exit 0) in 78 minutes, on a machine loaded by other runs. Every proof of run
``mutant_proofs_third`` holds again, each method finds its bad inputs different, and the bound holds for 16-bit
tones but not for 17-bit ones. The result lines of the log, the last from the 17-bit run's own file:

::

    PROVED queue_pop_guard
    PROVED tone_length_load
    PROVED seq_q_load
    PROVED stage_index_load
    PROVED datapath_gate_open
    PROVED macro_read_reset
    PROVED lane_tone_valid
    DIFFERS stage_q_select
    DIFFERS product_first_inverted
    LEMMAS PROVED reciprocal_load_lemmas
    PROVED reciprocal_load on reciprocal_load
    LEMMAS PROVED decided_window
    PROVED below_kept_load on below_kept_load
    LEMMAS PROVED decided_window
    PROVED report_below_load on report_below_load
    LEMMAS PROVED reciprocal_load_lemmas
    FAILS in the induction step: reciprocal_load on reciprocal_first_skip
    LEMMAS PROVED decided_window
    FAILS in the induction step: below_kept_load on below_kept_start
    LEMMAS PROVED decided_window
    FAILS in the induction step: report_below_load on report_below_above
    PASS the regenerated estimate cannot reach its clamp
    FAIL the regenerated estimate can reach its clamp
