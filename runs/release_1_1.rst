Release 1.1
===========

Two runs, each on a clean clone with an empty build folder, built every stage from the RTL to the GDS, ran the
whole sign-off in both modes at SS, TT and FF, and then the floorplan, scan shift, reset, equivalence and clock
slew checks with their bad inputs, ``make views`` and the view check with its eight damaged views:

- ``make signoff RECORD=1`` on commit 3ae2593 (43 minutes), which renewed ``runs/signoff.csv``;
- ``make signoff RELEASE=1`` on commit 72585f7, which adds only that record to 3ae2593 (46 minutes).

Every part of both passed, and the two clones streamed the same GDS byte for byte. The commits after 72585f7
change only the drc draws' target and counting script (``make drc-draws``, ``scripts/drc_windows.py``) and the
documents, none of which ``make signoff`` reads.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    7 of 7 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 242 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  electrical   13 of 13 items passed, 309 s
    PASS  corners      11 of 11 items passed, 313 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  bench        16 of 16 items passed, 357 s
    PASS  macros       11 of 11 items passed, 477 s
    PASS  routing      6 of 6 items passed, 602 s
    PASS  coverage     3 of 3 items passed, 667 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  exceptions   3 of 3 items passed, 945 s
    PASS  constrained  19 of 19 items passed, 945 s
    PASS  clocks       16 of 16 items passed, 945 s
    PASS  sdc          23 of 23 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  power        4 of 4 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  rtl          7 of 7 items passed, 1515 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cli_rsrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the release run, first lines of each (the FAIL lines are the bad inputs, each of
which must fail):

.. code-block:: text

    PASS outline: L of 163.566 x 170.100 um (bounding box 27823 um2, goal 27750 to 27900), notch 65.448 x 76.410 um
    PASS utilization: scan netlist with taps and SRAMs 11717 um2 over 22106 um2, 53.00% of the L
    FAIL utilization: scan netlist with taps and SRAMs 11717 um2 over 21884 um2, 53.54% of the L   (old outline)
    scan shift: PASS
    scan shift: FAIL (chain 6; 2 scan flops outside every chain)                                 (chain cut)
    reset xcheck: PASS
    reset xcheck: FAIL (tone_ready unknown; rpt_valid unknown; ...; ahb_hrdata unknown)         (no hresetn)
    SS PASS model_timing: 836 port times against flat timing, 4 of them reset bounds: optimistic by at most 0.15 ps
    PASS clock_slew SS func clk: 9310 pins (852 tree, 24 gate, 8434 sink, 0 data), limit 60 ps
    FAIL clock_slew SS func clk: 1232 pins over 40 ps, worst 49.3 ps at sram_clock3818/Y             (limit 40 ps)
    OVER SS func clk 117.8 ps at u_profile_store.u_sram.u_macro/clk (sink, fakeram7_128x64)     (BUFx2 branch)

The equivalence proof of the routed netlist against the RTL passed, and the clock slew check passed for both
clocks at SS, TT and FF in both modes.

Under the release bars nothing may be open, and the figures are compared with the record, which the first run
wrote. ``signoff/pending`` is empty. A first record run on commit bd62c78 stopped at the command's design check,
which allows at most 12 bench runs, where the estimate peak test had been added as a 13th; the test now runs at
the end of the ``errors`` run (commit 3ae2593).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release_1_0``, 68b04ea)
     - Release 1.1 (``release_1_1``, 72585f7)
   * - Setup at SS / TT / FF, func
     - +53.4 / +220.9 / +269.4 ps
     - +46.0 / +207.8 / +260.2 ps
   * - Hold at SS / TT / FF
     - +20.9 / +11.6 / +6.6 ps
     - +20.5 / +11.3 / +6.8 ps
   * - Scan shift setup at SS
     - +714.8 ps
     - +712.9 ps
   * - Worst clock network pin at SS, TT, FF (``make check-clock-slew``)
     - 87.7, 66.1, 56.5 ps (measured afterwards on that layout)
     - 49.3, 36.9, 33.8 ps
   * - Clock-pin slew at TT, clock skew, port skew at SS (sign-off)
     - 23.7 ps, 23.2 ps, 8.4 ps
     - 32.0 ps, 28.3 ps, 16.1 ps
   * - ``clk`` mean insertion delay at SS / TT / FF
     - 233.0 / 172.7 / 139.0 ps
     - 247.5 / 183.4 / 147.1 ps
   * - Every path into the lane accumulators at SS
     - +126.2 ps or more
     - +92.5 ps or more
   * - IR drop, VDD / VSS
     - 2.66% / 2.48%
     - 2.66% / 2.55%
   * - Power at TT (SRAMs)
     - 57.2 mW (38.5 mW)
     - 56.9 mW (38.5 mW)
   * - Placed cells, wire, vias
     - 62,230, 390.1 mm, 617,761
     - 60,966, 387.3 mm, 614,271
   * - Bounding box
     - 27,823 um2
     - 27,823 um2
   * - drc, lvs
     - 0 on 62 windows a draw, three draws, 133 of the L's 258 windows; clean
     - 0 on 62 windows a draw, 41 draws, 254 of the L's 258 windows (run ``drc_coverage``); clean
   * - Coverage, mutants (default draw)
     - 99.1% lines, 96.8% branches, 28 of 30, 18 of 20
     - 99.1% lines, 96.8% branches, 28 of 30, 18 of 20; the four survivors answered (run ``default_survivors``)
   * - rtl check, registers proved
     - 7,338 of 8,819
     - 7,337 of 8,819
   * - Models against flat timing
     - 0.24 ps optimistic, 0.90 ps pessimistic
     - 0.15 ps optimistic, 0.78 ps pessimistic, reset bounds within 0.18 ps

The integration notes' table of the models' reset recovery arcs did not match the release 1.0 models: it gave
46.0 / 49.0 ps for ``rst_n`` at SS, where those models state 167.0 / 158.9 ps. It now gives the release 1.1
models' values.

Not run here: the second mutant draw and ``make mutant-proofs`` (runs ``bench_mutants_coverage``,
``mutant_proofs_third``, ``default_survivors``), the drc draws beside the default one (run ``drc_coverage``),
and flat timing across a hierarchy (one level).
