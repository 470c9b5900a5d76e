Synthesis cell counts by lane count
===================================

The plan sets ``LANES`` to the value whose first synthesis comes nearest 50,000 cells. We synthesized the
top at 6, 8 and 12 lanes with the project's script (slow corner, LVT with SLVT, registers kept by name,
clock gates from the RTL, SRAMs as macros) and read the counts from the synthesis summary.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - Estimated slack at 1017 ps
   * - 6
     - 55,444
     - 8,586
     - 10,793
     - +2 ps
   * - 8
     - 61,413
     - 9,305
     - 11,601
     - +1 ps
   * - 12
     - 73,310
     - 10,785
     - 13,248
     - +5 ps

A pair of lanes costs about 6,000 cells and 810 um2, so one lane is about 3,000 cells, close to the plan's
3,500. Six lanes come nearest 50,000. All three counts lie below the sign-off ceiling of 100,000.

The counts include the nine SRAMs and the 15 clock gates that the RTL instantiates. The register policy
that keeps every register of the RTL by name adds a few percent of cells against a free policy.

The RTL was still being edited when these runs were made, so the counts are a first reading. The SLVT
share after placement at 8 lanes was 7.9% of logic cells.
