First clock trees
=================

Stage ``10_cts`` builds the trees of ``clk`` and ``hclk`` on the region placement of commit 843f30a, reads the
constraints again with the tree built, so that port budgets count from the mean clock arrival, and repairs setup
and hold at SS and FF together. Wires are estimated from the placement; nothing is routed.

Structure
---------

- ``clk`` enters on the south edge and a trunk of four BUFx12f runs straight north at x = 49 um into the lane
  array, ending at the mean height of the ``clk`` registers. The tree builder starts from the clock ports with
  the trunk held, so the gated branches are balanced against the free ones. Built from the trunk's last net
  instead, each clock gate's branch got a tree of its own, unbalanced, and hold repair needed 6,510 buffers.
- The SRAM clock pins are taken off before the tree is built and hung on the register tree afterwards, each
  through a leaf-sized buffer at its pin, fed from the parent of the nearest leaf net. Wired straight onto the
  leaf, the profile SRAM slowed its neighbours' clock edges to 93 ps.
- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), and trunk nets are kept to M5 to M7.
- Setup is repaired with ``scan_en`` held at 0 first, because with it free the timer read the worst multiplier
  path about 29 ps faster than functional timing does; a second pass with ``scan_en`` free covers the enable's
  own paths. Hold is repaired with ``scan_en`` free, so shift paths get delay cells too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, TNS (func)
     - +23.6 ps, 0
     - +238.4 ps, 0
   * - hold WNS, TNS (func)
     - +19.4 ps, 0
     - +4.7 ps, 0
   * - ``clk`` register latency, skew
     - 249.1 to 279.6 ps, 30.5 ps
     - 145.2 to 163.1 ps, 17.9 ps
   * - ``hclk`` register latency, skew
     - 116.7 to 120.6 ps, 3.9 ps
     - 66.2 to 72.7 ps, 6.5 ps
   * - port register furthest from the mean
     - 9.7 ps
     - 6.2 ps

Before the tree, FF hold was -15.0 ps on 353 SRAM inputs. Hold repair left 1,504 hold cells over its rounds (1,450 in the last round), 503 of them before SRAM inputs,
423 of those in the channels between the SRAM pairs and the rest in a column beside the profile SRAM's pins. The worst clock-pin slew is 44.2 ps at SS, at the profile SRAM's clock pin, and none of the 8,837 clock
pins exceeds 60 ps. The slew was not measured at TT, which is where the sign-off command judges it.

The scan shift simulation, the four-state reset check and the equivalence proof pass on the netlist of this
stage (equivalent in strict mode, 4 min 40 s).

Open: hold repair may use the HB delay cells, which the earlier stages bar with the rest of the ``*xp*`` cells;
the tree's dont-touch marks stay in the database; the SRAM clocks arrive up to about 20 ps after the latest
register. The placement stage's own repair probably has the same optimism with ``scan_en`` free, not measured.
