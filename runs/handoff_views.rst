Hand-off views
==============

``make views`` writes the views from the routed database ``13_eco.odb`` in one session a corner, since with
several corners loaded the fast model would take the slow clock-to-output times. Each session extracts the
routed wires, writes the SPEF and reads it back, and writes the timing model with propagated clocks in
functional mode. The model is written without the inputs' driving cell, which it would otherwise count into
every arc: ``constraints/func.sdc`` leaves it out when ``timing_model`` is set, and sign-off and the layout
never set it. The SS session also writes the abstract, the netlist and the constraints of both modes, read
again with the driving cell. The figures below are from ``make signoff RECORD=1`` on the tree of commit
e8c095c, which ran the view check after the sign-off run (SIGNOFF PASS again, with the same recorded figures as
run ``signoff_first``); each view session takes about 10 s.

Contents
--------

- ``cli_rsrp.v``: flat, 61,641 instances (61,632 cells and the 9 SRAMs), the DEF's 142,886 components less its
  81,245 fill, decap and tap cells.
- ``cli_rsrp.lef``: ``SIZE 163.08 BY 169.02``, the bounding box, with one obstruction a layer over the whole
  box (``-bloat_occupied_layers``). Without that option the notch is still blocked on every layer. An L outline
  would need an OVERLAP layer, which the kit's technology LEF leaves out, so the top must keep the notch free by
  its own means.
- ``cli_rsrp.sdc`` and ``cli_rsrp_shift.sdc``: the modes as read at SS, with the port delays resolved to the
  reference registers chosen at SS. Timed on the hand-off netlist and SPEF, the first gives setup +36.32 ps and
  hold +21.59 ps at SS, the same as the committed constraints in OpenROAD.
- ``cli_rsrp_<corner>.lib`` and ``.spef`` for SS, TT and FF. The models' delay arcs carry no on-chip variation
  while their setup and hold checks do, so the top applies its own derate to the arcs. The writer drops
  exceptions that end at a pin, so ``rst_n`` and ``hresetn`` lose their 1 ns bound and become plain setup
  checks.

Check
-----

``make check-views`` reads each model and the abstract back alone and compares them with flat timing of the
final netlist on the same SPEF (``sta``) and with the routed DEF: netlist and SPEF present, 228 LEF pins
against 228 in the DEF, the LEF's size, 226 model pins, and 832 port times a corner (required times at inputs,
arrival times at outputs, each clock edge, rise and fall, min and max).

.. list-table::
   :header-rows: 1

   * - Corner
     - model optimistic by at most
     - model pessimistic by at most
     - clk to ``rpt_data[0]`` rise, flat (min / max)
     - same, model
   * - SS
     - 0.23 ps
     - 20.6 ps
     - 402.31 / 461.81 ps
     - 402.10 / 462.01 ps
   * - TT
     - 0.11 ps
     - 15.0 ps
     - 290.36 / 332.61 ps
     - 290.25 / 332.79 ps
   * - FF
     - 0.10 ps
     - 10.1 ps
     - 225.92 / 257.94 ps
     - 225.78 / 258.05 ps

The most pessimistic time is always the minimum fall arrival of ``ahb_hrdata[0]``. ``make check-views-bad``
removes ``tone_data[7]`` from a copy of the SS model, and the check fails on the missing pin and on four port
times. The Liberty reader fills the gap in the bus without a word, which is why the check counts pins in the
file's text. As a further test, the SS flat times held against the TT model failed on 695 port times, up to
199 ps optimistic.

The abstract's L outline and the models' reset bound, open after this first pass, are the subject of the next
section. The views are built, not committed.

The L abstract and the reset bounds
-----------------------------------

This pass cut the abstract back to the L and gave the models' reset pins their bound. The figures are from
``make route views check-views check-views-bad`` on the tree of commit b3f81b7, on 3 threads, after the outline
was resized to 163.566 by 170.1 um (routed: SS setup +41.9 ps, SS hold +19.8 ps, FF hold +5.9 ps). Each view
session still takes one corner, and the writing of all three takes under a minute.

The abstract writer can only block a layer over the whole bounding box, and the kit's technology LEF has no
OVERLAP layer. ``scripts/abstract_outline.py`` therefore rewrites the writer's obstructions from the DEF's
outline. Every layer that the writer obstructed, M1 to M9 among them, now carries the L as two rectangles,
``0 0 163.566 93.69`` and ``0 93.69 98.118 170.1``, less a clearance around each pin on its own layer and on the
layer above. The clearance is the larger of the layer's pitch and its widest spacing rule, 0.072 um on M4 to
M7, 1 um on M8 and M9 and 3 um on Pad, which leaves Pad open over most of the block. ``SIZE`` stays the
bounding box.

.. list-table::
   :header-rows: 1

   * - Layers
     - Obstruction
     - Pins
   * - M1, M2, M3, M7, M8, implants, wells, Gate, Active
     - the L in two rectangles
     - none
   * - M4
     - 87 rectangles
     - 102 signal pins, the 36 tone pins on the notch wall among them
   * - M5
     - 107 rectangles, open above the M4 pins
     - 124 signal pins on the south edge
   * - M6
     - 22 rectangles, open above the M5 pins
     - none
   * - M9
     - 37 rectangles between the straps
     - VDD and VSS, 15 straps each, 1.6 um wide, as in the DEF
   * - Pad
     - 3 rectangles along the west edge and the east edge of the south arm
     - none

We first kept the writer's habit of drawing the obstruction over the pins. In a throwaway top outside the
project, with the block at (10.8, 10.8) um and two buffers in the notch driving ``tone_data[0]`` and
``tone_data[1]``, the router then found no access point for ``tone_data[0]``. With M5 open above the tone pins
it routed, but left four metal spacing violations between the pins and the M4 obstruction 0.048 um away, which
it takes for wide metal with a spacing of 0.072 um. With the clearances above it routed both nets, 225 um of
wire, without violations. The placement check of that top reported both notch buffers as overlapping the
block, because a placer sees only the bounding box.

The model writer drops the resets' delay bound and writes each reset as a setup check against its clock, with
the clock's latency in it. Each corner's session now measures, for input transitions of 0
to 320 ps, the bound of 1 ns less the slack at the port, which is the delay to the furthest reset endpoint
with its recovery time, the output gates included. ``scripts/model_resets.py`` replaces the check with a
``recovery_rising`` arc on that table, against ``clk`` for ``rst_n`` and ``hclk`` for ``hresetn``. The file
``cli_rsrp_top.sdc``, copied from ``constraints/cli_rsrp_top.sdc``, ends a 1 ns bound at the reset pins of
every instance, cuts hold through them, and derates the instances' delay arcs by 5% early and late at every
corner, as the block was signed off. The check's wrapper now reads that file in place of its own derates.

.. list-table:: Reset arcs at 0 ps input transition (ps)
   :header-rows: 1

   * - Corner
     - ``rst_n`` rise / fall
     - ``hresetn`` rise / fall
   * - SS
     - 46.02 / 48.98
     - 58.25 / 51.76
   * - TT
     - 37.08 / 38.16
     - 40.98 / 37.47
   * - FF
     - 32.22 / 32.59
     - 31.68 / 29.71

The check now compares 836 port times a corner, the four required times at the reset ports among them, and
adds the abstract's pin shapes, supply straps, notch, coverage and pin access against the routed DEF. All
pass.

.. list-table::
   :header-rows: 1

   * - Corner
     - model optimistic by at most
     - model pessimistic by at most
     - ``rst_n`` rise, flat / model
     - ``hresetn`` rise, flat / model
   * - SS
     - 0.21 ps
     - 20.14 ps
     - 954.00 / 953.98 ps
     - 941.72 / 941.75 ps
   * - TT
     - 0.16 ps
     - 14.86 ps
     - 962.93 / 962.92 ps
     - 959.02 / 959.02 ps
   * - FF
     - 0.13 ps
     - 11.97 ps
     - 967.79 / 967.78 ps
     - 968.32 / 968.32 ps

``make check-views-bad`` runs the SS check on eight damaged copies, and each fails for its reason:

.. code-block:: text

   views_bad FAIL model_pins: 225 pins against 226 signal pins in the DEF; missing 1 {tone_data[7]}, extra 0
   views_bad_reset FAIL model_timing: ... optimistic by at most 280.52 ps (limit 1.0) at rst_n none rise max
   views_bad_derate FAIL model_timing: ... optimistic by at most 32.26 ps (limit 1.0) at {ahb_hrdata[4]} {hclk ^} fall max
   views_bad_notch FAIL abstract_notch: obstructions on 20 layers, 1 reaching into the notch above (98.118, 93.69): M3
   views_bad_pin_missing FAIL abstract_pins: 227 pins against 228 in the DEF; missing 1 {rpt_data[5]}, extra 0 , direction 0
   views_bad_pin_moved FAIL abstract_shapes: ... 1 moved or reshaped {tone_data[0]}, tone_data[0] at {M4 98034 96240 98118 96264} against {M4 98034 96288 98118 96312}
   views_bad_supply FAIL abstract_supply: VDD and VSS with 15 and 0 shapes on M9; 1 faults VSS missing
   views_bad_access FAIL abstract_access: 228 of 228 pins under an obstruction on their layer ...

The reset copy is the writer's own model, and the access copy is the writer's own abstract, which also fails
on the notch on all 20 layers. A missing LEF pin also drops that pin's port times, since the wrapper is linked
with the abstract read.

Not checked here: pin access of the other 224 pins at a top (the trial routed two tone pins, and a south-edge
pin once with an earlier cut of the abstract), since routed for all 226 pins (run ``top_access``); the top's supply grid landing on the M9 straps through Pad; the recovery
arcs as clocked checks at a top, where they leave out the block's clock latency and so ask the reset to
arrive earlier than needed; any reader of the models and the abstract other than OpenROAD's. The models
state no removal, since the block's constraints cut hold from both resets. The 1 ns bound at a top counts the
top's own reset wiring, which the block's bound did not.
