Release 1.2
===========

Release 1.2 adds 858 spare cells in 22 clusters for metal-only changes (specification, section Spare cells).
The RTL, the outline, the pins and the function are those of release 1.1. Two runs, each on a clean clone with an
empty build folder, built every stage from the RTL to the GDS, ran the whole sign-off in both modes at SS, TT and
FF, and then the project's own checks with their bad inputs, ``make views`` and the view check:

- ``make signoff RECORD=1`` on commit b6e9661 (43 minutes), which renewed ``runs/signoff.csv``;
- ``make signoff RELEASE=1`` on commit 16d3d6b, which adds only that record to b6e9661 (41 minutes).

Every part of both passed. The two clones and the working build streamed the same GDS byte for byte and wrote
the same routed DEF:

.. code-block:: text

    a2193297d772c49754917f84791c162ee73b2d12d4cbfff06510d83d8d5ab93f  place/13_eco.def
    7602b72c16acea85bcd4728b7b297592bba7c850109274d60fbd845d84abd3cd  final/cli_rsrp.gds

These are ``runs/release_1_2.sha256``. The release run's ``build/views/cli_rsrp_routed.def.gz`` (SHA-256
``2ea20b2c...``, 10.2 MB) is the released DEF from which a metal-only change starts. It is not committed,
since routed databases stay out of the repository, and ships with the hand-off views.

``make check-release check-release-bad`` on a further clean clone, of commit 3ad1dc5 (which adds only
documents and these hashes to 16d3d6b), with an empty build folder, rebuilt every stage from the RTL to the GDS
in 3 minutes 42 seconds and compared the result with the release:

.. code-block:: text

    place/13_eco.def: OK
    final/cli_rsrp.gds: OK
    place/13_eco.def: FAILED                                   (against release 1.1's hashes)
    final/cli_rsrp.gds: FAILED

The sign-off verdict under the release bars, with the record of the first run:

.. code-block:: text

    PASS  placement    4 of 4 items passed, 40 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  slack        42 of 42 items passed, 315 s
    PASS  lvs          7 of 7 items passed, 369 s
    PASS  routing      6 of 6 items passed, 592 s
    PASS  constrained  19 of 19 items passed, 742 s
    PASS  clocks       16 of 16 items passed, 743 s
    PASS  gatesim      24 of 24 items passed, 812 s
    PASS  drc          3 of 3 items passed, 880 s
    PASS  power        4 of 4 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1092 s
    PASS  rtl          7 of 7 items passed, 1430 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cli_rsrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The spare flops are sinks of the trees: the clocks check counts 8,907 register clock pins (8,819 registers and
the 88 spare flops) and 8,916 clock pins with the SRAMs, and the constrained check passed. The
command's equivalence and rtl checks, the project's proof of the routed netlist against the RTL and the
four-state reset check passed with the spares in and no exception for them.

The project's own checks in the release run, first lines of each (the FAIL lines are bad inputs, each of which
must fail for the reason shown):

.. code-block:: text

    PASS utilization: scan netlist with taps and SRAMs 11717 um2 over 22106 um2, 53.00% of the L
    PASS slvt_share: 3337 of 59280 logic cells, 5.6% (at most 25%); the logic cells include 748 spare cells
    PASS scan_chains: 16 chains, 0 to 14 on clk and 15 on hclk, 8792 flops, at most 562 a chain, 88 unused spare flops apart
    FAIL scan_chains: 1 scan flop on no chain (u_config_regs.pend_offset\[23\]$_DFFE_PP_)            (flop taken out)
    FAIL scan_chains: spare_bus0_flop_4 is named as a spare but in use (QN drives 2 pins, ...)         (flop renamed)
    FAIL scan_chains: chain 15 passes spare flop spare_bus0_flop_0; ...                               (spare stitched)
    scan shift: PASS
    scan shift: FAIL (1 scan flop outside every chain)
    scan shift: FAIL (1 flop named as a spare but in use)
    reset xcheck: PASS
    PASS cells: 858 spares in 22 clusters in place and FIXED as listed (flop_clk 83, flop_hclk 5, inv 132, ...)
    PASS ties: 1760 spare inputs on their listed tie nets, 88 tie nets each driven by a tie cell of its own cluster
    PASS outputs: 770 spare outputs unread
    PASS flop_clocks: 88 spare flops ungated on their listed clocks, cells from the port: clk 8 (35), clk 9 (48), hclk 3 (1), hclk 4 (4)
    removed FAIL cells: spare_regen1_buf_0 missing
    output_read FAIL outputs: spare_lanes2_inv_3 Y is on net _000001_ with 3 more (...)
    tie_cluster FAIL ties: spare_peak0_flop_2 D is on net spare_peak1_low0, listed spare_peak0_low0; ...
    moved FAIL cells: spare_hub0_flop_1 at (71.442, 57.240), listed (71.388, 57.240)
    slvt share: PASS (4.73% of logic cells, limit 25%)
    SS PASS model_timing: 836 port times against flat timing, 4 of them reset bounds: optimistic by at most 0.21 ps

Spare reach
-----------

Measured by ``make check-spares`` on the routed DEF, between cell centres along the axes, against the bound of
45 um:

.. list-table::
   :header-rows: 1

   * - kind
     - worst
     - from
   * - flop
     - 41.15 um
     - ``_064244_`` at (96.849, 139.455), to ``spare_ingress0_flop_3``
   * - inverter or buffer
     - 40.18 um
     - the same cell, to ``spare_ingress0_buf_1``
   * - two-input gate
     - 37.83 um
     - the same cell, to ``spare_peak2_xnor2_1``
   * - complex gate
     - 38.48 um
     - ``u_peak_rsrp.sum_i[4]`` at (46.953, 168.075), to ``spare_peak2_aoi22_1``
   * - flop of the register's clock, ``clk``
     - 40.12 um
     - ``u_peak_rsrp.tap_q[11]`` at (96.255, 139.995), to ``spare_peak2_flop_0`` (8,425 registers)
   * - flop of the register's clock, ``hclk``
     - 23.87 um
     - ``u_config_regs.pend_ncs[6]`` at (34.317, 1.485), to ``spare_bus0_flop_0`` (394 registers)

No logic cell is over the bound. The farthest cells lie in the west arm against the notch wall, just above set
0, between the ingress cluster below and the peak unit's clusters to the west.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release_1_1``, 72585f7)
     - Release 1.2 (``release_1_2``, 16d3d6b)
   * - Setup at SS / TT / FF, func
     - +46.0 / +207.8 / +260.2 ps
     - +44.6 / +226.6 / +277.4 ps
   * - Hold at SS / TT / FF
     - +20.5 / +11.3 / +6.8 ps
     - +22.6 / +13.2 / +7.4 ps
   * - Scan shift setup at SS
     - +712.9 ps
     - +713.0 ps
   * - Worst clock network pin at SS, TT, FF (``make check-clock-slew``)
     - 49.3, 36.9, 33.8 ps
     - 50.4, 45.3, 44.2 ps
   * - Worst register clock pin at SS, TT (own check)
     - 44.4, 32.0 ps
     - 44.7, 32.7 ps
   * - Clock-pin slew at TT, clock skew (sign-off)
     - 32.0 ps, 28.3 ps
     - 32.7 ps, 26.6 ps
   * - Port skew at SS, ``clk`` / ``hclk``
     - 16.1 / 1.1 ps
     - 17.8 / 12.7 ps
   * - IR drop, VDD / VSS
     - 2.66% / 2.55%
     - 2.66% / 2.60%
   * - Power at TT (SRAMs)
     - 56.9 mW (38.5 mW)
     - 57.2 mW (38.5 mW)
   * - Leakage at TT
     - 1.262 mW
     - 1.259 mW, of which the spares 0.8 uW
   * - Clock power at TT (sign-off's clock group)
     - 2.655 mW
     - 2.796 mW (+0.141 mW)
   * - Placed cells, cell area (sign-off)
     - 60,966, 8,860.3 um2
     - 62,549, 9,040.7 um2 (+180.4 um2, the spares 105.9 um2)
   * - Wire, vias
     - 387.3 mm, 614,271
     - 392.2 mm, 622,682
   * - Utilization, scan netlist at first placement (floorplan check)
     - 53.00%
     - 53.00% (taken before the spares go in)
   * - Utilization, placed cells and SRAMs over the L at first placement
     - 54.0%
     - 54.5%
   * - Utilization, sign-off (cell area over the bounding box's core)
     - 44.8%
     - 45.5%
   * - SLVT share of logic cells, first placement
     - 5.7% (3,337 of 58,532)
     - 5.6% (3,337 of 59,280, spares included)
   * - SLVT share of logic cells, final netlist (``make check-slvt``)
     - 5.4% (3,297 of 60,957)
     - 4.7% (2,951 of 62,430, spares included)
   * - drc, lvs
     - 0 markers on every draw, 44 seeded draws covering all 258 windows; clean
     - 0 markers on every draw, 41 seeded draws covering all 258 windows (run ``drc_coverage``); clean

The release 1.1 figures are its release run's report and checks; the SLVT shares of release 1.1 were read
afterwards from that run's DEFs with ``scripts/slvt_share.py``. The README of release 1.1 gave 5.9% at first
placement, where that run's floorplan check printed 5.7%.

The spares' own clock power at TT is the 88 flops' internal power under the clock, 105.1 uW in the sign-off's
power run on the workload (``build/signoff/cli_rsrp/power/instances.tsv``, summed over ``spare_*``; their
leakage is 0.8 uW), with the switching of their clock pins on top, which the sign-off books on the tree's nets
and which was not separated. The rest of the rise in the clock group comes from the tree that was built again
around them: the clock stage's hold repair added 617 cells against 1,085 in release 1.1, and the worst network
pin at TT moved to an SRAM clock buffer's input. Setup at SS is 1.4 ps lower than in release 1.1, within the
spread of a tree built again, and hold is higher at every corner.

Not run here: the second mutant draw and ``make mutant-proofs``, ``make short-reset`` (the RTL is that of
release 1.1), and flat timing across a hierarchy (one level).
