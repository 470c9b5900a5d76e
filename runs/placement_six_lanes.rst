Placement at six lanes
======================

With ``LANES`` at 6 the top synthesizes to 55,444 cells (8,586 registers, 10,793 um2 with the SRAMs). We
shrank the L to bring the scan netlist back to 53% of it, and took the design through detailed placement with
the stages and settings of the eight-lane run.

Outline
-------

Both sides were scaled by the same factor, so the notch keeps 40% of the width and 45% of the height. Every
corner stays on the site and row grid, and the core lies 20 sites and 4 rows inside the die on every side.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Notch (um)
     - Die area (um2)
     - Core over the L (um2)
     - Scan netlist, taps, SRAMs (um2)
     - Utilization
   * - eight lanes
     - 169.02 x 174.96 (3,130 sites, 648 rows)
     - 67.61 x 78.84
     - 24,242
     - 23,503
     - 12,470
     - 53.1%
   * - six lanes
     - 163.08 x 169.02 (3,020 sites, 626 rows)
     - 65.23 x 76.14
     - 22,597
     - 21,884
     - 11,604
     - 53.0%

The polygons, in um, counter-clockwise from the origin:

.. list-table::
   :header-rows: 1

   * - Outline
     - Corners
   * - die
     - (0, 0), (163.08, 0), (163.08, 92.88), (97.848, 92.88), (97.848, 169.02), (0, 169.02)
   * - core
     - (1.08, 1.08), (162.0, 1.08), (162.0, 91.8), (96.768, 91.8), (96.768, 167.94), (1.08, 167.94)

The bounding box is the die's, 163.08 by 169.02 um. The SRAM rows, pins and halos follow the outline as
before, and the floorplan check passes on the placement (rows, orientations, grid, keep-outs, pin sides,
15 chains of 546 flops on ``clk`` and one of 369 on ``hclk``, routing layers).

Timing
------

Timing is read on the placed design with ideal clocks, placement wire estimates and the functional
constraints, at the slow corner (SS, 0.63 V, 100 C) and at the fast one (FF, 0.77 V, 25 C).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - SS
     - -37.2
     - -70.7
     - +16.4
     - 0
   * - FF
     - +252.7
     - 0
     - -15.6
     - -3,670

Setup at SS misses on two endpoints, both inside the target of -51 ps. They are bits 19 and 20 of
``u_regen_subtract.scaled_i``, reached from ``u_regen_subtract.product_i_cos[2][12]`` through 25 stages:
the 34-bit sum of the six products of the three kept taps and the rounding constant, in one clock. The next
endpoint, ``scaled_i[18]``, has 1.7 ps to spare, and the rest of the top twenty (lane and despread products,
``u_seq_gen.product_low``, ``u_engine_seq.tone_power``) lie between +21 and +40 ps.

::

     2   14.7  191.0  131.4  131.4 ^ u_regen_subtract.product_i_cos[2][12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   19.9   15.6  995.4 ^ _100558_/Y (INVx1_ASAP7_75t_L)
                             -37.2   slack (VIOLATED)

The start flop, an x1 scan flop, drives 14.7 fF with 191 ps of slew, so a stronger start flop or a shorter
wire would also recover some of the miss. Hold at the fast corner fails at 353 endpoints, every one an SRAM
input, as at eight lanes. The hold repair after the clock tree is expected to clear them in the channels
between the SRAM pairs. SLVT cells are 6.1% of the logic cells, and no slew, capacitance or fan-out limit is
violated.

Placement against the floorplan
-------------------------------

The region densities stay below 65%, with the hub densest:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Free rows (um2)
     - Density
   * - west arm
     - 2,212
     - 4,416
     - 50.1%
   * - ingress strip
     - 231
     - 460
     - 50.3%
   * - hub
     - 560
     - 899
     - 62.3%
   * - lane quadrant
     - 2,733
     - 5,133
     - 53.2%
   * - lanes under the hub
     - 821
     - 1,406
     - 58.4%
   * - AHB strip
     - 583
     - 1,444
     - 40.4%
   * - south arm east
     - 1,741
     - 3,711
     - 46.9%

The units, however, do not sit where the floorplan puts them. Only registers keep their unit's name in
the flat netlist, so we counted registers by region:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned region
     - Where its registers are
   * - lanes (2,239)
     - lane quadrant, south-west of the hub
     - 1,097 in the south arm below set 1, 525 under the hub, 338 in the quadrant, 279 in the AHB strip
   * - regenerate-subtract (1,021)
     - south arm below set 1
     - 336 in the hub, 196 in the ingress strip, 218 in the west arm, 222 in the quadrant, none in the south arm
   * - peak and RSRP (1,641)
     - west arm
     - 1,198 in the lane quadrant, 443 in the west arm
   * - report FIFO (269), profile store (217)
     - west arm
     - all of the FIFO and 117 of the store in the west arm
   * - sequencer (1,037)
     - hub
     - 937 in the west arm
   * - configuration (1,139)
     - AHB strip
     - 994 in the lane quadrant, 139 in the strip

The global placer takes only the SRAMs and pins as anchors, and it fills the free south arm with lanes and
pulls the subtract datapath toward set 0. The picture from ``make picture`` showed the same, with the
registers of each unit in one colour.

We tried placement regions on a copy of the scan stage: one for the lanes over the quadrant and under the
hub, and one for the regenerate-subtract unit in the south arm below set 1, each holding its unit's registers
and the logic of their input cones. Both units then sat where the plan puts them, but the peak unit was
pushed out across the hub and the AHB strip, and setup fell to -229.9 ps on
``u_peak_rsrp.low_product0[41]``. Regions would be needed for every unit, sized to the six-lane areas, so the
flow kept the free placement at this point. `placement_regions <placement_regions.rst>`_ fences every unit
and replaces it.

The scan shift through all 16 chains and the four-state reset check pass on the placed netlist, and the early
sign-off run passes its constraint, exception, SDC and tap checks. Equivalence of the placed netlist with the
RTL ended inconclusive (5,480 registers without a partner), so it is not claimed. Not checked here: the clock
tree and routing.
