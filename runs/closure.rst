Closing run
===========

``make signoff RECORD=1`` ran on a clean clone of commit e71ff19 with an empty build folder. It rebuilt every
stage from the RTL to the GDS on the outline of run ``outline_53``, ran the whole sign-off in both modes at SS,
TT and FF, and then the floorplan, scan shift, reset, equivalence and view checks with their bad inputs. It took
38 minutes, of which the sign-off command took 26. Every part passed.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 280 s
    PASS  drc          3 of 3 items passed, 844 s
            note: the deck ran on 62 of the die's 306 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1068 s
            pass drop/VDD: 2.6573 % (at most 3), 18.6 mV at u_profile_store.u_sram.u_macro (9.44, 157.68)
            pass drop/VSS: 2.479 % (at most 3), 17.4 mV at u_residual_buffer.u_set1_bank1.u_macro
    PASS  rtl          7 of 7 items passed, 1553 s
    PASS  goals        5 of 5 items passed, 0 s
            pass die_area_um2/min: 27823 (at least 27750)
            pass die_area_um2/max: 27823 (at most 27900)
    SIGNOFF PASS cli_rsrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier clone of commit 138865b failed one check, grid, with 145,964 supply pins on no net. The port nets had
been held after their buffers in commit cc66dc0, and the supply ports were among them, so the routed repair's fill
took no global connection. Commit e71ff19 holds only the signal ports, and that clone is the run above.

What the run shows
------------------

The paths below are read from the sign-off command's own endpoint table for each mode and corner
(``timing/MODE/CORNER/sta.tsv``, worst path to each endpoint) by ``scripts/closing_paths.py``, except where a line
says otherwise.

**Worst setup endpoints, func at SS.** The five worst are all in the peak unit's multiplier (``op_a`` and
``op_b``, the kept taps and their weights), whose product is split into low and high partial products in the
first of its two stages. The worst path runs through 25 cells from the operand register: the partial-product
logic, five full adders and the carry merge into ``low_product1``.

.. code-block:: text

     +53.4 ps  u_peak_rsrp.op_b1[3]/QN  ->  u_peak_rsrp.low_product1[33]/D
     +54.8 ps  u_peak_rsrp.op_a0[1]/QN  ->  u_peak_rsrp.high_product0[31]/D
     +55.1 ps  u_peak_rsrp.op_a0[1]/QN  ->  u_peak_rsrp.high_product0[21]/D
     +58.0 ps  u_peak_rsrp.op_a0[1]/QN  ->  u_peak_rsrp.high_product0[36]/D
     +58.0 ps  u_peak_rsrp.op_a0[1]/QN  ->  u_peak_rsrp.high_product0[24]/D

Next: move the split between the multiplier's two stages by a few bits, or upsize the full adders of this
stage, which are all LVT.

**Lane accumulator loop.** The worst path to any accumulator register starts at the lane's product term
(+126.2 ps, ``term_i[0]`` to ``accumulator_i[19]`` of lane 2). The loop itself, accumulator to accumulator
through the clear mux, the 28-bit add and the clamp, has +156.8 ps at SS. That figure is from OpenROAD's
``sta`` on the sign-off command's database, SPEF and Liberty of this run, with the functional constraints, since
the endpoint table keeps only each endpoint's worst start point. The loop does not set the clock on this
layout: the peak unit's multiplier does, by about 100 ps. Next: nothing, unless the peak unit is sped up past it.

**Residual SRAM paths along the arms.** Every SRAM input and output is registered beside its macro, so the long
hauls are between those registers and the hub at the inner corner:

.. list-table::
   :header-rows: 1

   * - Path
     - West arm (set 0)
     - South arm (set 1)
   * - into the write data and address registers beside the row
     - +257.4 ps (``ing_wr_set`` to ``bank_addr[0][0][3]``)
     - +370.8 ps (``ing_wr_en`` to ``bank_addr[1][0][1]``)
   * - register to SRAM pin
     - +624.9 ps (``wd_in[0]`` of bank 1)
     - +615.6 ps (``addr_in[0]`` of bank 2)
   * - SRAM read data to the register beside it
     - +638.3 ps (``rd_out[0]`` of bank 2)
     - +623.3 ps (``rd_out[19]`` of bank 3)

Read data of both sets reaches the hub's read register with +513.3 ps (``hold_set`` to ``rd_data[7]``). The
SRAM figures rest on the typical-only SRAM views with their 10% derate and are estimates. Next: nothing; the
ingress's set select into the west row's address registers has the least margin, at 257 ps.

**Worst hold, FF.** +6.6 ps in both modes, a scan input within lane 4 (``twiddle_cos[1]`` to the scan input of
``twiddle_cos[2]``), where the scan path is a direct wire between neighbours. Next: the hold margin of the
routed repair (3 ps) could be raised to 5 ps, at the cost of more delay cells on scan paths.

**Worst clock-pin slew at SS.** The sign-off command judges clock-pin slew at TT (23.7 ps at a lane register,
limit 60 ps). At SS, on the command's database, SPEF and Liberty read into OpenROAD's ``sta``, the worst register
or SRAM clock pin is 45.0 ps (``u_set0_bank1`` of the residual buffer), and the worst pin of the tree is the clock
input of the ingress clock gate at 69.0 ps, then the regenerate-subtract gate at 67.1 ps. The gates hang on nets
near the top of the ``clk`` tree, which run up to 110 um. The constraints set no slew limit on clock paths, so
no target binds these pins, but they are the first thing to mend on the tree. Next: give each clock gate a
buffer of its own from the tree, next to the gate, and time the gated branches again.

DRC windows
-----------

The deck runs on 62 of the 306 windows of the bounding box a draw, 258 of which cover part of the L. Two more
draws ran on this run's GDS (``signoff run signoff/cli_rsrp.toml --only drc --seed 2`` and ``--seed 3``, each
with its own ``--out``), and both passed. ``scripts/drc_windows.py`` finds each window from the median of the
shapes that the draw clipped and counts the windows that several draws cover together:

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws
     - Windows of the L covered
   * - first outline (run ``signoff_first`` and the seeds 2 to 5)
     - 5
     - 156 of 247 (63%)
   * - this outline (this run and the seeds 2 and 3)
     - 3
     - 133 of 258 (52%)

Each draw passed with no marker outside the 15 or 16 rule classes that stock blocks break too. The other
125 windows of the L were not checked.

Own checks
----------

.. code-block:: text

    PASS outline: L of 163.566 x 170.100 um (bounding box 27823 um2, goal 27750 to 27900), notch 65.448 x
         76.410 um (40.01% x 44.92%), equal to the frozen outline
    PASS utilization: scan netlist with taps and SRAMs 11717 um2 over 22106 um2, 53.00% of the L (target 53%
         within 0.3 of a point)
    scan shift: PASS
    reset xcheck: PASS
    SS PASS model_timing: 836 port times against flat timing, 4 of them reset bounds: optimistic by at most
         0.24 ps (limit 1.0), pessimistic by at most 0.90 ps (limit 30.0)

The equivalence proof of the routed netlist against the RTL passed, and each bad input failed for its reason.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``signoff_first`` (054410c)
     - Run ``closure`` (e71ff19)
   * - Setup at SS / TT / FF, func
     - +47.7 / +195.3 / +252.9 ps
     - +53.4 / +220.9 / +269.4 ps
   * - Hold at SS / TT / FF
     - +21.0 / +11.5 / +7.0 ps
     - +20.9 / +11.6 / +6.6 ps
   * - Scan shift setup at SS
     - +708.4 ps
     - +714.8 ps
   * - Clock-pin slew at TT, clock skew, port skew at SS
     - 24.1 ps, 16 ps, 9.1 ps
     - 23.7 ps, 23.2 ps, 8.4 ps
   * - IR drop VDD / VSS
     - 2.55% / 2.64%
     - 2.66% / 2.48%
   * - Power at TT on the workload
     - 57.4 mW
     - 57.2 mW
   * - Placed cells, wire, vias
     - 61,632, 404.6 mm, 621,515
     - 62,230, 390.1 mm, 617,761
   * - Utilization of the L at first placement, bounding box
     - 53.5%, 27,564 um2
     - 53.00%, 27,823 um2
   * - Flow's routed report against sign-off, SS setup
     - 26 ps pessimistic
     - within 0.3 ps (run ``flow_timer``)

Not run here: flat timing across a hierarchy (one level), and drc on the windows that no draw has covered.
