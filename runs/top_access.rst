Pin access at a trial top
=========================

The abstract ``cli_rsrp.lef`` has 226 signal pins: 124 on M5 along the south edge, 66 on M4 on the west edge of
the west arm, and the 36 tone pins on M4 on the notch wall. Until this run, pin access at a top had been tried on
two tone pins only (run ``handoff_views``). ``make check-top-access`` now builds a top around the abstract in the
router, routes a net to every signal pin, and traces each route from the routed DEF. It does so for one copy in
each of the four orientations that the integration notes for ``cli_rsrp`` allow (R0, MY, MX and R180), each in a
top of its own, and for four copies around a shared pocket in one top. The figures below come from ``make
check-top-access check-top-access-bad`` in the working build at commit 9ee1458, on the release 1.2 abstract
(``build/views/cli_rsrp.lef``, SHA-256 ``934f26ec...``), with four router threads. No layout stage ran again, and
no file in ``build/place``, ``build/synth`` or ``build/views`` changed. The R0 top's routed DEF is the same byte
for byte as at commit e02c14b, which added the check for R0 alone.

The top
-------

``scripts/top_access.tcl`` reads the kit's technology and LVT cell LEFs and the abstract, and links a netlist
that holds the copies alone. It then adds one cell and one net for each pin and routes them. The make target
gives each top's copies as instance, orientation and origin, the origin being the lower-left corner of the
placed bounding box.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - die
     - square, on the 10.8 um grid and at least 10.8 um beyond the copies (194.4 um for one copy, 367.2 um for
       four), rows of the kit's site over a core inset by 1.08 um, the platform's tracks counted from the die's
       origin
   * - blocks
     - FIXED, in the orientations and at the origins given below
   * - cells
     - 226 ``BUFx2_ASAP7_75t_L`` a copy, FIXED on rows, placed by the script 1.08 um out from the edge that
       each pin faces and within 0.54 um of that spot, never closer than 0.54 um to an L
   * - nets
     - one two-pin net a pin: the cell's output drives an input pin, an output pin drives the cell's input
   * - supplies
     - ``VDD`` and ``VSS`` on the cells' rails and the blocks' straps, not routed
   * - routing
     - M2 to M7, global route and then detailed route, no layer adjustment

The script takes each copy's L from the abstract's M1 obstruction and mirrors it with the copy. A pin faces the
edge on which the side of its shape lies with the top beyond it: in R0 the south edge, the west edge or the
notch wall, in MX and R180 the north edge for the M5 pins, in MY and R180 the east edge for the report pins,
and the notch wall faces west in MY and R180. A pin on no such edge, or on two, stops the script, and so does
an orientation other than these four.

The cells in the notch overlap the block's bounding box, so a placer would refuse them. The script therefore
places every cell itself, as the integration notes for ``cli_rsrp`` (section Outline and placement) require
of the notch's occupant.

The check
---------

``scripts/check_top_access.py`` reads the routed DEF, the three LEFs and the router's violation report, and
prints one line for each part, for the copy named by ``--block``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - line
     - passes when
   * - ``pins``
     - every signal pin of the abstract is on a net of its own with exactly one cell pin, an output for an
       input pin and an input for an output pin
   * - ``tracks``
     - the centre of every signal pin lies on one of the top's tracks of its layer in the layer's preferred
       direction, as the DEF's ``TRACKS`` statements give them (the Y tracks for M4, the X tracks for M5)
   * - ``wiring``
     - each net's wires (at their layer's width, with their end extensions), vias (from the technology LEF)
       and patches, the block pin's shape and the cell pin's shape form one piece of metal, counting shapes
       that touch on a layer as joined, and every wire lies on M2 to M7
   * - ``shorts``
     - no wire or via metal of a net overlaps any other net's wire or pin (of another copy too), an unused
       cell pin, a cell's rail or obstruction, or an obstruction of any copy
   * - ``drc``
     - the router's report lists no violation

The block's and the cells' shapes are mirrored as the DEF's orientation of each component says (N, FN, FS or
S), and any other orientation fails the ``inputs`` line. In all five tops, the pin boxes that the check
computes equal those that OpenROAD computes from the same DEF, for all 1,132 instance pins of a single-copy top
and all 4,528 of the four-copy top. A file that is missing or holds a line or construct that the script does
not read fails its part, and make fails unless every copy's last line reads ``top access: PASS``. A route that
fails stops make at once. The router's session also passes the log check of every layout step, which fails
where the router leaves violations out of its count and report. In one early trial, with a faulty cell
placement, the router did so for part of its violations; that trial's top is not one of those above. The pin
tables go to ``build/top_access/<top>/pins_<copy>.tsv``.

Results
-------

Every pin of every copy was reached, and the check passed for each copy in all five tops. The lines for the
R0 copy:

.. code-block:: text

   r0 u_block PASS pins: 226 signal pins in the abstract, 226 on a net of their own with one cell pin of the other direction
   r0 u_block PASS tracks: 226 of 226 signal pins centred on a track of their layer in its preferred direction
   r0 u_block PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 306.9 um of wire on M2 to M7
   r0 u_block PASS shorts: 0 of 226 nets overlap metal of another net, a cell's or the block's obstructions or an unused pin
   r0 u_block PASS drc: 0 violations in the router's report
   r0 u_block top access: PASS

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
pin was reached from the layer above.

``make check-top-access`` took 14.2 s and ``make check-top-access-bad`` 5.0 s. A single-copy route takes
about 0.8 s and the four-copy route about 3 s.

We also ran the R0 top, in scratch folders and outside make, in three further ways, when the check was added:

- on release 1.3's abstract (``build/eco/views/cli_rsrp.lef``), which ``scripts/lef_equal.py`` finds equal to
  release 1.2's; the routed nets came out identical line for line and the check passed
- with the cells 6.48 um out from the pins in place of 1.08 um; 1,527 um of wire, no violation, and the check
  passed
- in OpenROAD directly, without the router's session file; 302.2 um of wire, no violation, and the check
  passed

Orientations
------------

The integration notes (section Outline and placement) put the signal pins at 0.012 um plus a multiple of
0.048 um from the block's origin, and a mirrored copy's pins at 0.018 um (MY, in x) or 0.024 um (MX, in y) plus
a multiple of 0.048 um from its own origin. The top must place each copy where its pins meet the top's tracks,
which lie at 0.012 um plus a multiple of 0.048 um from the die's origin on M4 (in y) and M5 (in x). We took
each origin from the R0 origin on the 10.8 um grid and moved it by the difference between the mirrored offset
and 0.012 um. The notes give no figure for R180, which is MY and MX together, so its origin takes both moves.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - copy
     - origin (um)
     - rule
   * - R0
     - (10.8, 10.8)
     - the 10.8 um grid, as the notes say served for R0
   * - MY
     - (10.794, 10.8)
     - MY, in x: M5 pins at 0.018 um past the 0.048 um grid, so the origin is 0.006 um west of the 10.8 um grid
   * - MX
     - (10.8, 10.788)
     - MX, in y: M4 pins at 0.024 um past the 0.048 um grid, so the origin is 0.012 um south of the 10.8 um grid
   * - R180
     - (10.794, 10.788)
     - both moves, the MY one in x and the MX one in y

The offsets are right. Each mirrored copy has all 226 pin centres on the top's tracks, and the router reached
every pin without violations:

.. code-block:: text

   my u_block PASS tracks: 226 of 226 signal pins centred on a track of their layer in its preferred direction
   my u_block PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 280.2 um of wire on M2 to M7
   my u_block PASS shorts: 0 of 226 nets overlap metal of another net, a cell's or the block's obstructions or an unused pin
   my u_block PASS drc: 0 violations in the router's report
   mx u_block PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 302.1 um of wire on M2 to M7
   r180 u_block PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 272.8 um of wire on M2 to M7

.. list-table::
   :header-rows: 1

   * - copy
     - M5 pins (edge)
     - report pins (edge)
     - notch wall
     - wire (um)
     - longest net (um)
     - vias
     - global route (um)
   * - R0
     - south
     - west
     - x = 108.918, facing east
     - 306.9
     - 1.806
     - 802
     - 464
   * - MY
     - south
     - east
     - x = 76.242, facing west
     - 280.2
     - 1.794
     - 802
     - 485
   * - MX
     - north
     - west
     - x = 108.918, facing east
     - 302.1
     - 1.830
     - 802
     - 488
   * - R180
     - north
     - east
     - x = 76.242, facing west
     - 272.8
     - 1.746
     - 802
     - 500

Every top needed 4 vias a net on the M5 pins and 3 on the M4 pins, with no global route overflow and at most
16% use in its tightest area. As in R0, every M4 pin was entered on M4 and every M5 pin on M5 from outside the
L, and no via lies inside an L.

The rule matters. In scratch runs outside make, an MY copy at the R0 origin (10.8, 10.8) um, with its M5 pins
0.006 um off the tracks, left the router without an access point for 28 of the 124 M5 pins, and it stopped
before the detailed route. An MX copy there, with its M4 pins 0.012 um off, left 49 of the 102 M4 pins
without one (all 36 tone pins and 13 report pins).

Four copies around a shared pocket
----------------------------------

The notes place four copies 2 by 2 with their notches facing the centre (south-west R0, south-east MY,
north-west MX, north-east R180), so that the notches form one pocket of 130.9 x 152.8 um. That size means the
copies abut. Abutted in y, the north copies keep their pins on the tracks: an MX copy at 10.8 + 170.1 =
180.9 um has its origin 0.012 um short of a multiple of 0.048 um, as the MX rule asks. Abutted in x, the east
copies cannot. Their pins fall at the west copy's origin plus 2 x 163.566 - 0.012 um plus a multiple
of 0.048 um, which is 0.012 um off the tracks that the west copies' pins are on. The east column must stand
0.012 um plus a multiple of 0.048 um off the west column, so the four-copy arrangement of the notes cannot be
routed as written. We routed it as written and with three gaps, in scratch runs outside make:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - gap in x (um)
     - east origins x (um)
     - router
   * - 0 (abutted, as in the notes)
     - 174.366
     - no access point for 28 M5 pins of each east copy (56), stopped before the detailed route
   * - 0.012
     - 174.378
     - all pins routed; 20 spacing violations between the obstructions of the west and east copies, one on
       each of M1 to M9 and Pad for each pair
   * - 1.020
     - 175.386
     - 2 spacing violations, on Pad
   * - 3.036
     - 177.402
     - none

The obstructions cover the L up to its edge on every layer, so two copies must either abut or keep the widest
spacing between them, which the technology LEF gives as 3 um on Pad for wide shapes. 3.036 um is the smallest
gap that keeps both that spacing and the tracks. ``make check-top-access`` routes that arrangement, with the
four copies at (10.8, 10.8), (177.402, 10.8), (10.8, 180.9) and (177.402, 180.9) um and a pocket of 133.932 x
152.82 um. All four copies pass:

.. code-block:: text

   four u_sw PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 306.9 um of wire on M2 to M7
   four u_se PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 279.9 um of wire on M2 to M7
   four u_nw PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 302.2 um of wire on M2 to M7
   four u_ne PASS wiring: 226 of 226 nets join the block pin and the cell pin in one piece of metal, 275.2 um of wire on M2 to M7
   four u_ne PASS drc: 0 violations in the router's report

The route estimated 1,901 um, and the detailed route laid 1,164 um with 3,208 vias and no violation. Each
copy's tracks, shorts and drc lines passed as well, and the 144 tone pins all took their cells in the pocket.

Bad inputs
----------

``make check-top-access-bad`` runs the check on three bad inputs, and each must fail with its line.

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

``tests/cases/top_access_turned.sed`` names the block of a routed MY top R0 at the same origin, so the check
maps the pins and obstructions as an R0 copy while the wires go to the MY pins. It must fail on ``tracks``
and ``wiring``, and fails on ``shorts`` too:

.. code-block:: text

   turned FAIL tracks: 102 of 226 signal pins centred on a track of their layer in its preferred direction;
   off track: ahb_haddr[0] (M5, 0.006 um off), ... and 116 more
   turned FAIL wiring: 0 of 226 nets join the block pin and the cell pin in one piece of metal, 280.2 um of
   wire on M2 to M7; open: ahb_haddr[0] (2 pieces) ... and 218 more
   turned FAIL shorts: 160 of 226 nets overlap metal of another net, a cell's or the block's obstructions or
   an unused pin; ahb_haddr[0] on M5 with obstruction of the block at (104.970, 10.800) - (174.360, 10.956) ...

By hand, on scratch copies of the routed DEF and report, each other part failed as well: an open (one via
removed from ``tone_data[6]``, two pieces), a short between ``ahb_haddr[0]`` and ``ahb_haddr[1]`` on M2, a
wire of ``ahb_haddr[0]`` run into the block's M5 obstruction, a net taken out of the DEF and a net moved to the
cell's input (``pins``), a report with one violation, a report with an unreadable line, a missing report and a
missing DEF. With the orientations added we also tried, by hand: the block of the MY top turned to E, which
fails ``inputs`` (orientation E); the M4 tracks of the MY top moved by 0.012 um, which fails ``tracks`` for
the 102 M4 pins; and an M2 wire of ``u_se_tone_data[5]`` copied into ``u_sw_tone_data[5]`` in the four-copy top,
where the south-west copy's check reports the open and the short with the other copy's wire (the check before
this change traced only the checked copy's wires and found the open alone). In the router's session, BLOCKS
with an orientation R90 or with a missing origin stops the script. Make fails when a copy's check fails, which
we saw with a cell LEF that does not exist, and stops when a route fails, which we saw with the MY copy at the
R0 origin.

Not checked
-----------

- The four-copy top was routed with the east copies 3.036 um off the west ones, not abutted as the notes
  describe, since abutted copies cannot share the top's M5 tracks. Only a gap that is 0.012 um plus a
  multiple of 0.048 um keeps them on the tracks, and only the gaps in the table above were tried.
- The abstract has no ``SYMMETRY`` statement. The router placed MY, MX and R180 copies FIXED without a
  complaint, but a placer or a placement check that honours LEF symmetry was not tried on them.
- The tops are empty but for the cells, and each cell joins its own pin. Access through a congested top, and
  the end-of-line spacing that the top's own M4 beside the notch wall must keep from pin ends that it does not
  join, were not tried. No pin had to be reached from the layer above.
- The trace covers opens, shorts and the pins' track alignment only. Spacing and the other rules rest on the
  router's report. The sign-off routing check and the drc deck were not run on the tops, nor an antenna
  check.
- Supply landing on the M9 straps and the Pad layer above them, and timing of the routed nets, were not
  checked.
