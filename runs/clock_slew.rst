Clock tree transition limit
==========================

Release 1.0 set no slew limit on clock paths, and sign-off judges only register and SRAM clock pins, and only at
TT. We put a clock-path transition limit of 60 ps on ``clk`` and ``hclk`` into both modes' constraints
(``set_max_transition -clock_path``), the bound that sign-off applies to the kit's clock pins at TT, and hold it
at every corner. ``make check-clock-slew`` measures it on the routed layout: at SS, TT and FF, in func and in
shift, it walks each clock network from its port down and reads the slew at every pin of the trunk and tree
buffers, the clock gates, the SRAM buffers and the register and SRAM clock pins, on the routed netlist and its
extracted SPEF (``scripts/check_clock_slew.tcl`` with ``flow/clock_pins.tcl``, in OpenSTA). ``make signoff``
fails where a pin is over.

Cause
-----

Run on the release 1.0 layout (commit 68b04ea, run ``release_1_0``), the check failed at SS and TT:

.. code-block:: text

   FAIL clock_slew SS func clk: 25 pins over 60 ps, worst 87.7 ps at sram_clock3898/A (BUFx6f_ASAP7_75t_L),
        9242 pins (784 tree, 24 gate, 8434 sink, 0 data), limit 60 ps
   OVER SS func clk 87.7 ps at sram_clock3898/A (tree, BUFx6f_ASAP7_75t_L)
   OVER SS func clk 84.9 ps at clkbuf_leaf_87_clk_trunk3878/A (tree, BUFx6f_ASAP7_75t_L)
   OVER SS func clk 69.0 ps at u_tone_ingress.u_clock_gate.u_icg/CLK (gate, ICGx2_ASAP7_75t_L)
   OVER SS func clk 67.1 ps at u_regen_subtract.u_clock_gate.u_icg/CLK (gate, ICGx2_ASAP7_75t_L)
   FAIL clock_slew TT func clk: 5 pins over 60 ps, worst 66.1 ps at sram_clock3898/A (BUFx6f_ASAP7_75t_L), ...

The worst pins were not the clock gates that the closing record named but the SRAM buffers. The tree stage hangs
each SRAM on a buffer of its own, fed from the parent net of the nearest register leaf. The profile SRAM's buffer
sat 51.5 um from that leaf and loaded a BUFx6f that already drove eight leaves, and every SRAM buffer drives a
25 fF clock pin, some 40 register pins' worth. The builder had sized those nets without them. The ingress and
regenerate-subtract gates hung on upper nets of up to 110 um, which the builder did not hold to any limit on
gate pins.

Fix
---

Two changes in ``flow/clock_tree.tcl``, judged at the tree stage on placement estimates (which came within
2 ps of the routed figures at the worst pin) before routing:

.. list-table::
   :header-rows: 1

   * - Tree stage, same placement
     - Worst network pin at SS
     - Pins over 60 ps
     - Setup / hold at SS (ps)
   * - release 1.0 tree, no clock-path limit
     - 89.3 ps (SRAM buffer input)
     - 49
     - +35.1 / +17.2
   * - limit in the constraints
     - 66.4 ps (SRAM buffer input)
     - 9, all on nets that SRAM buffers load
     - +22.4 / +17.9
   * - limit, and the sizing pass
     - 49.8 ps (SRAM buffer output)
     - 0
     - +37.1 / +18.4

- With the clock-path limit in the constraints, the builder takes it for its upper nets, and the clock gates no
  longer stand out (ingress gate 39.7 ps, regenerate-subtract gate 29.3 ps, routed, at SS).
- After the SRAM buffers are hung on, a sizing pass reads the slew at every network pin and sizes up each buffer
  that drives a pin over 48 ps (4/5 of the limit, the margin that the builder keeps at register pins), until
  none is over. It took three rounds (13, then 2 buffers).

Before and after
----------------

Routed, on the flow's extraction (which agrees with sign-off's within 0.3 ps), in functional mode. Shift mode
gives the same slew at every pin. In shift mode the timer carries no clock edge through a gate whose test enable
is held at 1, so its arrival figures cover only the 2,438 registers outside the gates, and they are not repeated
here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release_1_0``)
     - This layout (commit 838ba64)
   * - worst ``clk`` network pin, SS / TT / FF
     - 87.7 / 66.1 / 56.5 ps (profile SRAM buffer input)
     - 49.3 / 36.9 / 33.8 ps (SRAM buffer output, leaf buffer inputs)
   * - worst ``clk`` register or SRAM clock pin, SS / TT / FF
     - 45.0 / 30.5 / 23.0 ps (``u_set0_bank1`` SRAM)
     - 44.4 / 32.0 / 26.5 ps (registers)
   * - worst ``hclk`` network pin, SS / TT / FF
     - 52.7 / 38.8 / 31.9 ps
     - 41.7 / 33.7 / 30.7 ps
   * - worst ``hclk`` register clock pin, SS / TT / FF
     - 30.5 / 21.4 / 17.4 ps
     - 28.1 / 19.7 / 15.9 ps
   * - ``clk`` network pins over 60 ps, SS / TT / FF
     - 25 / 5 / 0 of 9,242
     - 0 / 0 / 0 of 9,310
   * - ``clk`` mean insertion delay, SS / TT / FF
     - 233.0 / 172.7 / 139.0 ps
     - 247.5 / 183.4 / 147.1 ps
   * - ``clk`` arrival spread (latest less earliest register), SS / TT / FF
     - 39.4 / 28.8 / 25.7 ps
     - 29.3 / 21.1 / 18.5 ps
   * - ``hclk`` mean insertion delay, SS / TT / FF
     - 116.4 / 84.1 / 65.6 ps
     - 116.0 / 85.1 / 67.6 ps
   * - ``hclk`` arrival spread, SS / TT / FF
     - 3.4 / 4.6 / 5.8 ps
     - 2.2 / 4.0 / 5.5 ps
   * - sign-off clock skew, port skew, clock pin slew at TT
     - 23.2, 8.4, 23.7 ps
     - 28.3, 16.1, 32.0 ps
   * - setup at SS / FF (sign-off)
     - +53.4 / +269.4 ps
     - +46.0 / +260.2 ps
   * - hold at SS / FF (sign-off)
     - +20.9 / +6.6 ps
     - +20.5 / +6.8 ps
   * - placed cells
     - 62,230
     - 60,966

The sign-off figures of this layout come from ``signoff run signoff/cli_rsrp.toml --only`` with the placement,
routing, timing and logic checks on commit 838ba64, in which every one of them passed. The port registers lie
16.1 ps from the mean arrival at most (sign-off's port skew), inside the 30 ps that the port budgets allow.

Setup at SS lost 7.4 ps. The worst path is now lane 2's multiplier (``twiddle_cos[3]`` to ``product_q_cos[25]``),
launched 269.3 ps and captured 226.6 ps after the edge, with 33.7 ps of that given back as common path. The
builder's skew stays inside its 30 ps aim, but the lane branches now differ more. The leaves reach registers at
up to 46 ps at SS, where the old tree kept most of them near 40 ps. The constraints are also read by synthesis
and placement, whose netlist came out the same and whose placement moved slightly (62,437 components in place of
62,468). The hold repair of the tree stage placed 1,227 cells, against 2,386 on the release 1.0 placement.

Bad inputs
----------

``make check-clock-slew-bad`` runs the check twice at SS in functional mode on damaged inputs, and each must
fail and name the pin:

.. code-block:: text

   FAIL clock_slew SS func clk: 1232 pins over 40 ps, worst 49.3 ps at sram_clock3818/Y (BUFx8_ASAP7_75t_L), ...
   FAIL clock_slew SS func clk: 2 pins over 60 ps, worst 156.9 ps at sram_clock3812/Y (BUFx2_ASAP7_75t_L), ...
   OVER SS func clk 117.8 ps at u_profile_store.u_sram.u_macro/clk (sink, fakeram7_128x64)

The first lowers the limit to 40 ps, the second swaps the profile SRAM's clock buffer for a BUFx2.

Not done: the builder's skew aim was left at 30 ps, and the lane branches were not balanced by hand to win back
the 7.4 ps of setup.
