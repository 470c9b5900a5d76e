Pin access at a trial top
=========================

The abstract ``cli_rsrp.lef`` has 226 signal pins: 124 on M5 along the south edge, 66 on M4 on the west edge
of the west arm, and the 36 tone pins on M4 on the notch wall. Until this run, pin access at a top had been
tried on two tone pins only (run ``handoff_views``). ``make check-top-access`` now builds a top around the
abstract in the router, routes a net to every signal pin, and traces each route from the routed DEF. The
figures below come from ``make check-top-access check-top-access-bad`` in the working build, at the commit
that adds the check, on the release 1.2 abstract (``build/views/cli_rsrp.lef``, SHA-256 ``934f26ec...``), with
four router threads. No layout stage ran again, and no file in ``build/place``, ``build/synth`` or
``build/views`` changed.

The top
-------

``scripts/top_access.tcl`` reads the kit's technology and LVT cell LEFs and the abstract, and links a netlist
that holds the block alone. It then adds one cell and one net for each pin and routes them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - die
     - 194.4 x 194.4 um, rows of the kit's site over a core inset by 1.08 um, the platform's tracks counted
       from the die's origin
   * - block
     - R0 at (10.8, 10.8) um, FIXED, so its notch wall lies at x = 108.918 um above y = 104.49 um
   * - cells
     - 226 ``BUFx2_ASAP7_75t_L``, FIXED on rows, placed by the script 1.08 um out from each pin's edge
       (below the south edge, west of the west edge, east of the notch wall) and within 0.54 um of that
       spot, never closer than 0.54 um to the L
   * - nets
     - one two-pin net a pin: the cell's output drives an input pin, an output pin drives the cell's input
   * - supplies
     - ``VDD`` and ``VSS`` on the cells' rails and the block's straps, not routed
   * - routing
     - M2 to M7, global route and then detailed route, no layer adjustment

The 36 cells in the notch overlap the block's bounding box, so a placer would refuse them. The script
therefore places every cell itself, as the integration notes for ``cli_rsrp`` (section Outline and placement)
require of the notch's occupant.

The check
---------

``scripts/check_top_access.py`` reads the routed DEF, the three LEFs and the router's violation report, and
prints one line for each part:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - line
     - passes when
   * - ``pins``
     - every signal pin of the abstract is on a net of its own with exactly one cell pin, an output for an
       input pin and an input for an output pin
   * - ``wiring``
     - each net's wires (at their layer's width, with their end extensions), vias (from the technology LEF)
       and patches, the block pin's shape and the cell pin's shape form one piece of metal, counting shapes
       that touch on a layer as joined, and every wire lies on M2 to M7
   * - ``shorts``
     - no wire or via metal of a net overlaps another net's wire or pin, an unused cell pin, a cell's rail or
       obstruction, or an obstruction of the block
   * - ``drc``
     - the router's report lists no violation

A file that is missing or holds a line or construct that the script does not read fails its part, and make
fails unless the last line reads ``top access: PASS``. The router's session also passes the log check of
every layout step, which fails where the router leaves violations out of its count and report. In one early
trial, with a faulty cell placement, the router did so for part of its violations; that trial's
top is not the one above. The pin table goes to ``build/top_access/pins.tsv``.

Results
-------

Every pin was reached, and the check passed:

.. code-block:: text

   PASS pins: 226 signal pins in the abstract, 226 on a net of their own with one cell pin of the other direction
   PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 306.9 um of wire on M2 to M7
   PASS shorts: 0 of 226 nets overlap metal of another net, a cell's or the block's obstructions or an unused pin
   PASS drc: 0 violations in the router's report
   top access: PASS

.. list-table::
   :header-rows: 1

   * - pins
     - layer
     - nets
     - wire (um)
     - longest net (um)
     - vias
   * - south edge
     - M5
     - 124
     - 164.6
     - 1.806
     - 496
   * - west edge
     - M4
     - 66
     - 92.7
     - 1.674
     - 198
   * - notch wall
     - M4
     - 36
     - 49.5
     - 1.410
     - 108

The global route estimated 464 um with no overflow, and its tightest area, beside the report pins at (9.1,
108.3) to (11.4, 110.6) um, used 11% of what the detailed route can fill. The detailed route ended its first
round with no violation, and its final check found none, so the report is empty. Every M4 pin was entered on
M4 from outside the block, and every M5 pin on M5 from below the south edge. No via lies inside the L, so no
pin was reached from the layer above. The two makes took 4.6 s together, of which each route took about 1 s.

We also ran the same script, in scratch folders and outside make, in three further ways:

- on release 1.3's abstract (``build/eco/views/cli_rsrp.lef``), which ``scripts/lef_equal.py`` finds equal to
  release 1.2's; the routed nets came out identical line for line and the check passed
- with the cells 6.48 um out from the pins in place of 1.08 um; 1,527 um of wire, no violation, and the check
  passed
- in OpenROAD directly, without the router's session file; 302.2 um of wire, no violation, and the check
  passed

Bad inputs
----------

``make check-top-access-bad`` runs the check on two bad inputs, and each must fail with its line.

``tests/cases/top_access_covered.sed`` adds to a copy of the abstract one M4 obstruction from (97.962,
101.976) to (98.118, 102.144) um, which fills the clearance of ``tone_data[5]`` on the notch wall and covers
the pin. The router routed all 226 nets as before and again reported no violation, although its wire to
``tone_data[5]`` now ends inside the obstruction. OpenROAD's own route of the same copy did the same. Neither
router marks a wire that runs onto an obstruction of the block over a pin, so their reports alone cannot show
that a pin is covered. The trace finds it:

.. code-block:: text

   covered FAIL shorts: 1 of 226 nets overlap metal of another net, a cell's or the block's obstructions or an
   unused pin; tone_data[5] on M4 with obstruction of the block at (108.762, 112.776) - (108.918, 112.944)

``tests/cases/top_access_unrouted.sed`` takes the wiring of ``rpt_data[5]`` out of that top's DEF, which is
then checked against the released abstract:

.. code-block:: text

   unrouted FAIL wiring: 225 of 226 nets join the block pin and the cell pin in one piece of metal, 305.3 um of
   wire on M2 to M7; no wire: rpt_data[5]

By hand, on scratch copies of the routed DEF and report, each other part failed as well: an open (one via
removed from ``tone_data[6]``, two pieces), a short between ``ahb_haddr[0]`` and ``ahb_haddr[1]`` on M2, a
wire of ``ahb_haddr[0]`` run into the block's M5 obstruction, a net taken out of the DEF and a net moved to the
cell's input (``pins``), a report with one violation, a report with an unreadable line, a missing report and a
missing DEF.

Not checked
-----------

- Only an R0 copy at one origin on the 10.8 um grid was routed. Mirrored and turned copies (MY, MX, R180),
  whose pins fall on other offsets from their origin, and the four-copy arrangement around a shared pocket
  were not.
- The top is empty but for the cells, and each cell joins its own pin. Access through a congested top, and
  the end-of-line spacing that the top's own M4 beside the notch wall must keep from pin ends that it does not
  join, were not tried. No pin had to be reached from the layer above.
- The trace covers opens and shorts only. Spacing and the other rules rest on the router's report. The
  sign-off routing check and the drc deck were not run on the top, nor an antenna check.
- Supply landing on the M9 straps and the Pad layer above them, and timing of the routed nets, were not
  checked.
