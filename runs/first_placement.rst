First placement at eight lanes
==============================

The first RTL of the top was synthesized at ``LANES = 8`` (61,413 cells, 9,305 registers) and taken
through the floorplan, the scan swap, global placement, chain stitching and detailed placement. Three runs
set the outline and the stage order.

Outline
-------

The first run used an L of 156.6 by 162.0 um, sized from the plan's estimate. The scan swap turned 9,278
flops into scan flops, and the scan netlist with taps and SRAMs came to 12,460 um2, which is 61.9% of the
20,119 um2 of core in that L. We scaled both sides by the same factor to bring it to 53%:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core over the L (um2)
     - Scan netlist, taps, SRAMs (um2)
     - Utilization
   * - first
     - 156.6 x 162.0 (2,900 sites, 600 rows)
     - 20,119
     - 12,460
     - 61.9%
   * - now
     - 169.02 x 174.96 (3,130 sites, 648 rows)
     - 23,503
     - 12,470
     - 53.1%

The notch is 67.6 by 78.8 um. Region densities after placement:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Free rows (um2)
     - Density
   * - west arm
     - 2,497
     - 5,015
     - 49.8%
   * - ingress strip
     - 221
     - 462
     - 47.9%
   * - hub
     - 535
     - 885
     - 60.5%
   * - lane quadrant
     - 3,107
     - 5,595
     - 55.5%
   * - lanes under the hub
     - 849
     - 1,504
     - 56.4%
   * - AHB strip
     - 565
     - 1,497
     - 37.7%
   * - south arm east
     - 2,004
     - 4,091
     - 49.0%

The hub is densest, near the global placer's target density of 62%.

Scan output wires
-----------------

The first run missed by 65.8 ps. The worst path began at the last flop of chain 7, whose QN drove the
functional logic and also, through 28.8 fF of wire, the ``scan_out[7]`` pin on the south edge:

::

     2   28.8  369.7  188.6  188.6 ^ u_regen_subtract.product_q_sin[1][14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                             -65.8   slack (VIOLATED)

The chains are stitched after global placement, so the repair that ran there never saw this wire. The
detailed placement stage now buffers every port and repairs slew and capacitance once more before it
legalizes. On the first outline that took 210 port buffers and 10 repair buffers, and the miss fell to
5.9 ps.

Result
------

With the new outline the placed design misses by 12.4 ps on one endpoint, against the target of -51 ps,
and hold at the slow corner has 9.9 ps to spare. The worst path is one stage of a lane multiplier, from
``u_lane_array.g_lane[1].u_lane.twiddle_cos[0]`` to ``product_q_cos[25]`` through a partial-product
multiplexer and 17 full adders in 27 stages. The next four endpoints are the same stage in other lanes and
in the despreader, all within 30 ps of zero. SLVT cells are 7.9% of the logic cells.

The floorplan check passes on this placement, and fails as it should on the damaged copy in
``tests/cases/floorplan_bad.tcl``. The early sign-off run passes its constraint, exception and tap checks
in both modes.

Equivalence
-----------

The placed netlist does not yet prove equal to the RTL. The job pairs registers by name with scan held
off, and ends inconclusive (exit 2) because some registers of the RTL have no partner:

.. list-table::
   :header-rows: 1

   * - RTL register
     - In the netlist
     - Effect on the proof
   * - ``u_seq_gen.product_low[9:0]``
     - removed, since bits below 14 of the rounded sum cannot change it
     - blocks it
   * - ``u_config_regs.field_ncs[1:0]``
     - removed as unused
     - blocks it
   * - ``u_peak_rsrp.normal_q[2][20]``
     - kept, but the checker pairs it with ``u_peak_rsrp.high_product0[6]``
     - blocks it
   * - ``u_engine_seq.stage_pass[21:12]``, ``u_config_regs.product_high[12]``
     - removed as unused
     - none (dead in the RTL too)

Synthesis removed 33 register bits as unused in all. A job that frees the registers (modes settled and
replace, with the resets named) ran out of its budget without a relation after 44 minutes. Registers that
serve no output should leave the RTL, after which the paired job, which takes about three minutes, can
decide.

Hold at the fast corner (FF, 0.77 V, 25 C), read on the same placement with ideal clocks, fails at 351
endpoints by up to 15.5 ps (-3,067 ps in total). Every one is an SRAM input (address, data or enable),
which the SRAM views ask 50 ps of hold for. The hold buffers of the repair after the clock tree go into
the channel between each pair of SRAMs. Setup at that corner has 269 ps to spare.

Not checked here: timing with a clock tree, routing and its overflow.
