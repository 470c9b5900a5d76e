Outline at 53% starting utilization
===================================

The frozen outline of the first sign-off (163.08 x 169.02 um) gave the scan netlist 53.5% of the L at its first
placement, against the specification's starting utilization of 53%. We resized the L once, on the site and row
grid, with the notch kept at 40% of the width by 45% of the height, and took the locked outline goal (a bounding
box of 27,750 to 27,900 um2) as a bound on the choice.

Sizing
------

The scan netlist with its taps and SRAMs covers 11,716 um2, so 53.0% needs 22,106 um2 of core over the L. With
the core 20 sites and 4 rows inside the die, and the notch corner rounded to the nearest site and row, a width
of 3,029 sites and a height of 630 rows gives exactly that. The rounding of the notch corner moves the figure by
up to 0.1 of a point between neighbouring sizes, so each candidate was computed with the outline script's own
rounding. The SRAM rows, the pins, the regions, the grid and the feed points follow from the outline by query,
and the feed points came out unchanged (the straps and landing rows fall in the same places).

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Notch (um)
     - Bounding box (um2)
     - Core over the L (um2)
   * - frozen at the first sign-off
     - 163.08 x 169.02 (3,020 sites by 626 rows)
     - 65.232 x 76.14 (40.00% x 45.05%)
     - 27,564
     - 21,884
   * - this pass
     - 163.566 x 170.1 (3,029 sites by 630 rows)
     - 65.448 x 76.41 (40.01% x 44.92%)
     - 27,823
     - 22,106

The floorplan check (``scripts/check_floorplan.tcl``) now reads the outline from the placed DEF's die polygon,
holds it to the outline script and to the goal, and accepts 53% within 0.3 of a point, where it accepted 50 to
56% before. On a copy of the first placement with the old outline written into its DEF
(``tests/cases/floorplan_outline_bad.sed``) it fails:

.. code-block:: text

    FAIL outline: L of 163.080 x 169.020 um (bounding box 27564 um2, goal 27750 to 27900), notch 65.232 x
         76.140 um (40.00% x 45.05%), not the frozen outline
    FAIL utilization: scan netlist with taps and SRAMs 11717 um2 over 21884 um2, 53.54% of the L (target 53%
         within 0.3 of a point)

On the new outline:

.. code-block:: text

    PASS outline: L of 163.566 x 170.100 um (bounding box 27823 um2, goal 27750 to 27900), notch 65.448 x
         76.410 um (40.01% x 44.92%), equal to the frozen outline
    PASS utilization: scan netlist with taps and SRAMs 11717 um2 over 22106 um2, 53.00% of the L (target 53%
         within 0.3 of a point)

The port buffer of rst_n
------------------------

The first route of the new outline (commit d0c4605) passed slack, clocks, power and IR in a partial sign-off run
(``--only slack,clocks,electrical,parasitics,power,ir,goals``), but failed electrical:

.. code-block:: text

    FAIL  electrical   12 of 13 items passed, 488 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The port buffer that detailed placement gives ``rst_n`` had been undone by a later timing repair, which
rebuffered the long reset net from the port (cells ``rebuffer2953`` and ``load_slew3631`` in the routed
netlist) and left the port driving the reset synchronizers' clears directly.
The nets between the ports and their buffers are now kept as they are once buffered (commit cc66dc0), and
electrical passes (13 of 13). On the old outline the repairs had not rebuffered that net.

Before and after
----------------

Sign-off figures of the old outline are from run ``signoff_first``. Those of the new outline are from partial
sign-off runs of the checks named, on the layouts of the commits given; the closing run (``closure``) repeats them
on the final tree. Overflow is the global router's, of its first routes and at the end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline (054410c)
     - New outline, first route (d0c4605)
     - New outline, port nets held and the flow timed as sign-off (138865b)
   * - Utilization of the L, first placement
     - 53.5%
     - 53.00%
     - 53.00%
   * - Setup at SS, func
     - +47.7 ps
     - +50.2 ps
     - +53.4 ps
   * - Hold at FF
     - +7.0 ps
     - +5.8 ps
     - +6.6 ps
   * - Global route overflow, first routes and final
     - 1,190 tracks, 0
     - 527 tracks, 0
     - 1,311 tracks, 0
   * - IR drop VDD / VSS
     - 2.55% / 2.64%
     - 2.66% / 2.72%
     - 2.66% / 2.48%
   * - electrical
     - pass
     - fail (rst_n port buffer)
     - pass

The drop moves by a tenth of a point with the placement of the SRAM clock buffers and the hold buffers near
the landings, and stays inside the 3% on both rails. The worst VDD point is the profile SRAM in the north-west
corner, the farthest from the landing rows.

Not run here: drc, lvs and the checks without layout, which the closing run covers.
