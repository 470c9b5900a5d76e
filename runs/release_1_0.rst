Release 1.0
===========

``make signoff RELEASE=1`` ran on a clean clone of commit 68b04ea. It built every stage from the RTL to the GDS
in an empty build folder, ran ``signoff run signoff/cli_rsrp.toml --release``, and then the floorplan, scan
shift, reset and equivalence checks on the routed netlist, ``make views`` and the view check with its eight
damaged views. Every part passed. The commits after 68b04ea change only the README, a Makefile comment and the
run records.

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cli_rsrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may be open, and the run's figures are compared with ``runs/signoff.csv``, which
the closing run wrote. ``signoff/pending`` is empty. A first attempt with ``RECORD=1`` as well stopped at once,
since a release run may not write the record it is compared with, and the Makefile's note now says so. A second
attempt was stopped by hand and left files in the sign-off folder. The third started from an empty build folder
and built every stage to the GDS, and its sign-off stopped on those files. The sign-off and check folders were
then emptied, and the fourth invocation ran the sign-off, the own checks and the views on the third's stages
(24 minutes). The view check's eight damaged views each failed for their reason.

Against the closing run
-----------------------

The layout is the closing run's: the routed DEF and the GDS of the two clean builds are equal byte for byte,
and every sign-off figure is equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``closure`` (e71ff19)
     - Run ``release_1_0`` (68b04ea)
   * - Setup at SS / TT / FF, func
     - +53.4 / +220.9 / +269.4 ps
     - +53.4 / +220.9 / +269.4 ps
   * - Hold at SS / TT / FF
     - +20.9 / +11.6 / +6.6 ps
     - +20.9 / +11.6 / +6.6 ps
   * - Scan shift setup at SS
     - +714.8 ps
     - +714.8 ps
   * - Clock-pin slew at TT, clock skew, port skew at SS
     - 23.7 ps, 23.2 ps, 8.4 ps
     - 23.7 ps, 23.2 ps, 8.4 ps
   * - IR drop, worst rail
     - 2.66%
     - 2.66%
   * - Power at TT
     - 57.2 mW
     - 57.2 mW
   * - Placed cells, wire, vias
     - 62,230, 390.1 mm, 617,761
     - 62,230, 390.1 mm, 617,761
   * - Bounding box
     - 27,823 um2
     - 27,823 um2
   * - drc, lvs
     - 0 on 62 windows, clean
     - 0 on the same 62 windows, clean
   * - Coverage, mutants (default draw)
     - 99.1% lines, 96.8% branches, 28 of 30, 18 of 20
     - the same
   * - Models against flat timing
     - 0.24 ps optimistic, 0.90 ps pessimistic
     - 0.24 ps optimistic, 0.90 ps pessimistic

The drc draw of a release run is the default one, so it covers the closing run's windows again. The seeds 2 and
3, run on the closing run's GDS, which is the same layout, bring the checked windows to 133 of the L's 258
(run ``closure``).

Not run here: the second mutant draw and ``make mutant-proofs`` (run ``bench_mutants_coverage``), and flat
timing across a hierarchy (one level).
