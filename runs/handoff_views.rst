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

Open: the L outline of the abstract; the lost reset bound in the models. The views are built, not committed.
