Placement by floorplan regions
==============================

The free placement of the six-lane design met timing, but its units did not sit where the floorplan puts
them (see `placement_six_lanes <placement_six_lanes.rst>`_): lanes under set 1, regenerate-subtract in the
hub and the west arm, most of the peak unit and the configuration registers elsewhere. We now fence every
unit during global placement, in regions sized from the six-lane synthesis, and compare the result with the
free placement of the same netlist (55,969 cells, 8,819 registers).

Method
------

``flow/regions.tcl`` runs in the global placement stage, ahead of ``global_placement``. The netlist is flat,
but registers and clock gates keep their unit's name. Each register, each SRAM and each output port seeds
its group. A breadth-first search backwards from all seeds at once then gives every gate to the group whose
register it reaches first, so logic shared by two units goes with the nearer one. Two boundary registers
join the unit that they feed: the residual read register and the regenerate-subtract output register, which
drive the despread multipliers and the sequencer's squarers within the same clock. Each group gets an
exclusive region and a group of its instances. The regions are drawn from the outline and the placed SRAMs in
``flow/region_boxes.tcl``, which the floorplan check reads as well.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Boxes (um)
     - Cells (um2)
     - Rows (um2)
     - Fill
   * - bus
     - AHB slave, configuration, reset synchronizers, logic in front of the south edge's outputs
     - strip along the south edge, 13.2 um high, west of the notch wall
     - 718
     - 1,266
     - 56.7%
   * - lanes
     - lane array
     - the south arm's west part around the hub and the report corner, above the strip
     - 2,526
     - 4,648
     - 54.4%
   * - hub
     - sequence generator, despread, sequencer, residual read register, regenerate-subtract output register
     - 46.2 um square at the notch's inner corner
     - 1,244
     - 2,134
     - 58.3%
   * - regenerate
     - regenerate-subtract
     - the south arm below set 1 and its halo
     - 1,604
     - 3,032
     - 52.9%
   * - report
     - peak and RSRP, profile store and SRAM, report FIFO
     - the west arm west of and above set 0, and a 35 by 18 um corner of the south arm below it
     - 1,945
     - 3,876
     - 50.2%
   * - ingress
     - tone ingress, residual buffer
     - the strip between set 0 and the notch wall, and the channels of both SRAM rows
     - 394
     - 1,903
     - 20.7%

The fences come off again after global placement. The timing-driven placer adds buffers while it runs,
which join no group and end up crowded into the gaps between fences. So, before repair, each cell outside
every fence (799 of them) is moved to the median of the pins that it connects, and legalization takes it
from there. The largest legalization move was 14.5 um.

Results
-------

Both runs are at the slow corner with the functional constraints, on the same netlist, with the placer's
default seed. Routing was estimated with the global router at a 0.3 layer adjustment.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - FF hold WNS / TNS (ps)
     - Overflow
     - Global route
   * - free placement
     - +13.1
     - 0
     - +13.8
     - -15.4 / -3,091
     - 0.12
     - 465,606 um, no edge over capacity
   * - regions
     - +18.7
     - 0
     - +5.5
     - -15.0 / -2,614
     - 0.11
     - 530,999 um, 3 edges over capacity, all with free tracks

The worst endpoints with regions are ``u_peak_rsrp.until_taps[0]`` (+18.7 ps),
``u_regen_subtract.product_i_cos[0][30]`` (+22.7 ps) and ``u_engine_seq.tone_power[32]`` (+23.2 ps). Hold at
the slow corner now ends on a scan input whose first flop lies in the strip beside its pin. Fast-corner hold
fails at the SRAM inputs as before, which the hold repair after the clock tree is expected to clear.
Utilization (53.5%) and SLVT share (6.5%) are those of the netlist. The ingress region stays light, because
its channels also take the hold buffers of the SRAM inputs.

Region densities, by cell centres over the free rows of each region:

.. list-table::
   :header-rows: 1

   * - Region
     - Free placement
     - Regions
   * - bus
     - 39.9%
     - 59.0%
   * - lanes
     - 56.4%
     - 55.5%
   * - hub
     - 54.1%
     - 60.2%
   * - regenerate
     - 52.5%
     - 54.2%
   * - report
     - 48.7%
     - 52.4%
   * - ingress
     - 49.8%
     - 24.4%

Share of each unit's registers in its own region:

.. list-table::
   :header-rows: 1

   * - Unit
     - Free placement
     - Regions
   * - lanes (2,239)
     - 29.8%
     - 99.8%
   * - sequence generator, despread, sequencer
     - 0%, 66.7%, 3.3%
     - 100%, 100%, 99.9%
   * - regenerate-subtract (1,240)
     - 0%
     - 100%
   * - peak and RSRP (1,641)
     - 14.4%
     - 99.0%
   * - profile store, report FIFO
     - 99.1%, 100%
     - 100%, 100%
   * - tone ingress, residual buffer
     - 64.6%, 89.4%
     - 98.5%, 99.2%
   * - AHB slave, configuration
     - 0%, 0%
     - 100%, 99.8%

The picture ``doc/layout.png`` (``make picture``) shows the placement with regions, each unit's registers
in one colour.

Placement seeds
---------------

Slack moved by up to 96 ps from one seed of the global placer to the next, so we compared six seeds
before settling the sizes:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - free placement, WNS (ps)
     - +13.1
     - -56.8
     - +16.4
     - +39.0
     - -29.5
     - +38.8
   * - regions, WNS (ps)
     - +18.7
     - -16.8
     - +0.1
     - +3.8
     - -1.0
     - +19.4

Both average about +4 ps. The free placement missed the target of -51 ps once, on
``u_peak_rsrp.sum_i[55]``. With regions every seed passed, and the worst endpoint was a multiplier stage of
the peak unit in five seeds and of a lane in one.

Attempts that were dropped
--------------------------

- Fences on the register and SRAM input cones alone: +13.1 became -1.5 ps. The placer's buffers and the
  logic in front of the output ports joined no fence and were pushed into the gaps between fences, among them
  the one-row gap under set 0. Such nets ran up to 146 um, and global routing needed 27% more wire.
- No buffering or sizing by the placer inside the fences (``-keep_resize_below_overflow 0``): -87.2 ps on
  ``u_peak_rsrp.product0[53]``. The multiplier stayed in unsized LVT cells, so the placer's own repair is
  kept.
- Output cones in the fences, stray cells moved to their pins and the read register in the hub, with the
  report region only in the west arm: -9.0, -62.6 and -18.0 ps over three seeds. The peak unit was
  stretched along the arm's L, and gates on the way to ``u_peak_rsrp.kept_index[14]`` drove 12 to 15 fF.
- The south arm's north-west corner added to the report region: -34.8, -27.7 and +31.1 ps. The squarers of
  ``u_engine_seq.low_square_q`` read ``u_regen_subtract.out_q`` across the corner where the hub and the
  regenerate region only touch, so that register moved to the hub.
- A larger hub (47.6 um) and strip (13.7 um), at 55% each: +2.0, -20.8, -32.7, -1.4, -33.7 and -0.3 ps over
  six seeds, with the lanes at 56.5%. The worst paths were the lane multipliers from
  ``u_lane.twiddle_sin[0]``, an x1 flop driving 10.5 fF, so the hub was kept smaller.

``REGIONS=0`` on the make command line gives the free placement.

Open
----

The fences cost wire: 21% more by placement estimate and 14% more in global routing, mostly in the scan
chains (ordered by location in bands across the whole core) and inside the report and regenerate regions.
A chain order that follows the regions is not tried yet. The floorplan check, the scan shift through all 16
chains and the four-state reset check pass on the placement with regions. The clock tree, routing,
equivalence and the early sign-off run were not repeated, since the fences change no logic.
