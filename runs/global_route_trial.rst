First global route
==================

We ran the router's global route on a copy of the clock-tree database (``10_cts.odb``, six lanes, L outline,
flow of commit 9bcdebc), to see whether the placement routes and how far slack moves with routed wire
estimates. Signals use M2 to M7 and clocks M5 to M7, as ``flow/corners.tcl`` sets them, with no layer
adjustment, 8 threads and functional timing. Nothing was saved into the flow, and no repair was run after
the route.

The session read the stage as the timing reports do (``set clock_tree_built 1``, then ``flow/corners.tcl``)
and then routed and timed it, on 8 threads::

    estimate_parasitics -placement
    global_route -congestion_report_file congestion.rpt -guide_file route.guide -allow_congestion -verbose
    report_wire_length -summary -global_route
    estimate_parasitics -global_routing

Slack comes from ``worst_slack`` and ``total_negative_slack`` for each corner and side.

Overflow
--------

The first routes overflowed 1,180 tracks on 738 gcell edges, and four rounds of rip-up cleared them. The
route took 0.9 s of wall time.

The router's layer table (excerpt in ``tools/logs/global_route_trial.txt``) shows no overflow on any layer,
with at most 21.9% of a layer's resource in use (M4), and it names its tightest area at (102.6, 52.4) to
(104.9, 54.7) um, 118% of what detailed routing can fill, with 0.2% of the die above 100%.

Overflow is zero on every layer, so no change was needed to reach a clean route. As a check of margin we
routed once more with the platform's stock adjustment of 0.25 on M2 to M7 (``GRT_ADJUST="M2-M7 0.25"``, the
same script). That left 2 tracks of overflow, one on M3 and one on M5, at (15.4, 98.0) and (18.8, 98.0) um.
Wire length rose by 542 um (0.1%) and the slack figures moved by under 2 ps (see Timing).

Hot spots
---------

The router names its tightest area, and its routability check (the same route without timing) gives a second
one. Both lie over the first SRAM of set 1 (x 100.5 to 108.9 um), where only M5 to M7 are free. These are
probably routes that cross the SRAM toward the pair channel on its pin side. The nets there were not traced.

Its routability check named (100.3, 86.6) to (102.6, 88.9) um at 133%, with no part of the die over 100%.

For the areas that the floorplan names we counted the route guides of every gcell (0.57 um) on each layer,
scaled each layer's count to the router's demand above, and divided by the layer's tracks (zero on M2 to M4
over the SRAMs). The windows are 2.28 um square. These are shares of raw tracks, as in the router's table,
and only rank the areas. The counting script was a scratch one and is not kept.

.. list-table::
   :header-rows: 1

   * - Area
     - Mean use
     - 95th percentile
     - Worst window
     - Where
   * - West arm of the report region, x 8 to 19 um, y 95 to 106 um
     - 16% (whole region)
     - 33%
     - 49% (M5 80%, M3 56%)
     - (14.8, 99.2)
   * - Lane region
     - 20%
     - 33%
     - 42% (M5 57 to 61%)
     - (85.5, 33 to 38), (37.6, 37.6)
   * - Hub at the notch corner
     - 20%
     - 28%
     - 36%
     - (67.3, 53.6)
   * - Notch corner, 10 um around (96.8, 91.8)
     - 16%
     - 24%
     - 26% (M6 70%)
     - over set 1's first SRAM
   * - SRAM pair channels
     - 11%
     - 26%
     - 34%
     - top mouth of set 1's first channel (115.1, 90.1)
   * - Over the SRAMs (M5 to M7 only)
     - 7%
     - 18%
     - 28% (M6 68 to 74%)
     - set 1's first SRAM (101.5, 53.6)
   * - South pin edge, within 5 um
     - 13%
     - 25%
     - 34%
     - (76.4, 3.4)
   * - West pin edge, within 5 um
     - 3%
     - 4%
     - 4%
     - (1.1, 142.5)

The busiest place is the south end of the report region's west arm, between the core's west edge and the
first SRAM of set 0. It holds about 900 cells, mostly unnamed gates among 13 ``u_peak_rsrp``
registers. It is the only place where M5 reaches 80%, and it is where the 0.25 adjustment left
its two overflows. The lanes are the busiest region on average, with no single spot standing out. The SRAM channels, the notch corner and both pin edges carry little.

Wire length
-----------

``report_wire_length -summary -global_route`` gives 532,943 um in all.

.. list-table::
   :header-rows: 1

   * - Layer
     - No adjustment
     - Adjustment 0.25
   * - M2
     - 42,837 um (10%)
     - 43,021 um (10%)
   * - M3
     - 110,837 um (27%)
     - 110,765 um (27%)
   * - M4
     - 83,927 um (20%)
     - 83,902 um (20%)
   * - M5
     - 69,911 um (17%)
     - 70,121 um (17%)
   * - M6
     - 60,480 um (15%)
     - 60,470 um (15%)
   * - M7
     - 33,047 um (8%)
     - 33,070 um (8%)

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate (after the tree)
     - Global route
     - Global route, adjustment 0.25
   * - SS setup WNS, TNS
     - +23.6 ps, 0
     - +19.2 ps, 0
     - +18.8 ps, 0
   * - SS hold WNS, TNS
     - +19.4 ps, 0
     - +1.5 ps, 0
     - +0.2 ps, 0
   * - FF setup WNS, TNS
     - +238.4 ps, 0
     - +249.0 ps, 0
     - +248.1 ps, 0
   * - FF hold WNS, TNS
     - +4.7 ps, 0
     - -7.5 ps, -7.6 ps
     - -8.4 ps, -8.4 ps
   * - ``clk`` latency at SS
     - 228.3 to 300.6 ps
     - 236.0 to 312.8 ps
     -
   * - ``clk`` latency at FF
     - 134.4 to 174.7 ps
     - 139.4 to 184.1 ps
     -

The worst setup endpoint at SS stays the same multiplier register (``u_peak_rsrp.low_product1[37]``, +23.6
to +19.2 ps). Lane 4's ``product_i_cos[25]`` loses most, 9.0 ps (+28.3 to +19.3 ps). No setup endpoint comes
within 5 ps of zero.

FF hold fails at two endpoints, both scan-chain heads fed from an input port. The worst runs from
``scan_in[6]`` through ``input3816`` (BUFx2) to ``u_regen_subtract.regen_i[21]/SI``.

.. list-table::
   :header-rows: 1

   * - Path figure at FF
     - Placement estimate
     - Global route
   * - clock latency of the port's reference register
     - 137.2 ps
     - 143.2 ps
   * - wire into ``SI``, delay and slew
     - 29.7 ps, 108.2 ps
     - 14.0 ps, 66.2 ps
   * - capture clock latency
     - 162.1 ps
     - 173.8 ps
   * - hold slack
     - +16.1 ps
     - -7.5 ps

The second is ``scan_in[15]`` into ``u_profile_store.prof_data[60]/SI``, from +25.0 to -0.1 ps.
Both are shift paths. The report times them with the enable held off, as the clock-tree figures were timed. SS hold comes down to +1.5 ps on the same endpoint. Five more FF hold endpoints sit between 0 and
5 ps. Two are chain heads (``SI``) and three are bus registers loaded from ``ahb_hsize``
(``u_ahb_slave.data_size``).

Open
----

- Hold must be repaired at global-route parasitics before detailed routing. We expect a few cells on the
  scan-in ports' long first wires to be enough, since every other endpoint stays positive, but this was not run.
- The figures come from a single route with no repair and no detailed route. The hot-spot table is our
  own guide count, not the router's map. It was not cross-checked against a congestion picture.
- The global-route database and guides were not kept; the trial is not a stage of the flow yet.
