First route
===========

The clock-tree database was routed for the first time by three new stages: ``11_guides`` (global route, then
repair of slew, setup and hold on the routed estimates at SS and FF together), ``12_route`` (fill, then the
detailed route on M2 to M7) and ``13_eco`` (setup and hold repaired on extracted parasitics, then the changed
nets routed again). The figures below are from ``make route`` at commit ea5858a on 8 threads; the whole chain
from the RTL to the repaired route takes under two minutes.

Global route
------------

The first routes overflowed 1,190 tracks on 780 gcell edges, and the rip-up rounds cleared them all, with no
layer adjustment. The tightest area lies over the first SRAM of set 1, as in the trial of the clock-tree
database (run ``global_route_trial``).

The stage's own slack lines follow (router messages in ``tools/logs/first_route.txt``)::

    routed SS setup 31.2 hold 1.0
    routed FF setup 237.6 hold -5.5

FF hold failed on the two scan-in heads that the trial had shown. Hold repair with ``scan_en`` free mended them
and also padded 1,517 endpoints that met hold by less than the router's allowance for coupling, for 1,251 cells
(0.6% of the area).

Detailed route
--------------

Fill and decap cells go in first, so the router sees their metal. The detailed route ended with 72 markers,
which the router itself places between the 36 tone pins on the notch wall and the die's notch, which it counts
as an obstruction (one end-of-line spacing and one short per pin). The sign-off command's own
routing check, which traces the same layout, passes with no marker, so these are not faults of the layout and
no wire was changed for them. After the repair stage the signal wire is 404.6 mm long with 621,509 vias: 15% on
M2, 28% on M3, 20% on M4, 18% on M5, 13% on M6 and 7% on M7.

Repair on extracted parasitics
------------------------------

Timed on extracted parasitics, hold no longer failed, but 186 endpoints stood under the 3 ps margin. The stage
added 159 cells and the router rerouted the nets they touched in 2 s.

A first version of the routed timing report annotated the extraction inside the session. It read setup 49 ps
better and hold 45 ps worse at SS than the same extraction written to SPEF and read back, and it showed FF hold
misses of up to -12.8 ps that the SPEF did not. The report now reads the SPEF back, as the sign-off command
does; its hold then agreed with the sign-off command's within 0.3 ps on the earlier route below. The first
version of the repair stage padded every endpoint to 10 ps at FF (1,435 cells); with the SPEF's agreement a
3 ps margin was kept instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - after global route and repair
     - after the detailed route, extracted
     - after repair on extracted wires
   * - SS setup WNS
     - +31.3 ps
     - +36.3 ps
     - +36.3 ps (report stage: +21.6 ps)
   * - SS hold WNS
     - +18.7 ps
     - +19.5 ps
     - +21.6 ps
   * - FF hold WNS
     - +5.9 ps
     - +5.9 ps
     - +7.3 ps
   * - clock-pin slew SS, TT, FF
     -
     -
     - 43.7, 29.4, 22.0 ps

The two sessions that time the final stage disagree on setup: the repair stage, with both corners loaded, reads
+36.3 ps at SS, and the report stage, with SS alone, reads +21.6 ps on a path whose launch clock arrives 42 ps
after its capture clock. The cause was not found. The sign-off command read +35.9 ps on the previous route and
+47.7 ps on the final one (run ``signoff_first``), so the report stage is the pessimistic one.

Sign-off checks on the route
----------------------------

Before the grid change below, the sign-off command passed placement, grid, routing, slack (setup +35.9 ps,
hold +11.0 ps), clocks, electrical, parasitics and corners on ``13_eco.def``, and lvs on the streamed GDS.
Its drc failed on the supply grid:

.. code-block:: text

    M7.W.2       13 markers   horizontal M7 bars up to 160.9 um long
    V6.S.1-2-3   5,528 markers   V6 cuts 34 nm apart, 45 nm wanted

The M8 straps ran over every fourth M6 strap and were joined to it along the whole overlap, which left a
horizontal M7 bar under each stack and packed the V6 cuts too closely. The grid now has vertical M7 straps of
0.544 um under the M9 straps, joined to M6 and M8 only where they cross, with cut pitches of 0.34 by 0.08 um on
V6 and 0.078 um on V7. The drc check then passed, as did grid, lvs and routing. The M7 straps take about 5% of
M7's tracks. The M8 and M9 pitch was halved afterwards for the IR drop (run ``signoff_first``), which left the
timing and the router's markers as they were.

Clock wires
-----------

The tree's nets above the leaves lie 98% on M5 to M7, where the wire has about a third of the lower layers'
resistance, and the leaf nets 78% on M2 to M4, close to the register pins. Of 13.8 mm of clock wire, 42% is on
M5 to M7.

Open: the report stage and the repair stage differ on setup by 15 ps; the drc check ran on 58 of the die's 289
windows.
