The flow's timer against sign-off
=================================

On the route of commit d0c4605, the first on the resized outline, the flow's routed report read SS setup
+41.9 ps where the sign-off command's slack check read +50.2 ps, and TT and FF setup 12.4 ps short. Hold
agreed within 0.3 ps at every corner. The routed repair worked on the same figures as the report, so it was
aiming at a slack that sign-off does not see. We traced the gap on the worst paths, changed the routed stages
to time as sign-off does, and built the route again (commit 072cf86). The flow and sign-off now agree within
0.3 ps at SS, TT and FF, for setup and hold.

Every figure here is of functional mode. Sign-off's figures come from ``signoff run signoff/cli_rsrp.toml --only
slack`` on the routed DEF of the same commit, with three jobs on three cores.

Diagnosis
---------

We took sign-off's netlist of the routed layout, its Liberty files and the functional constraints, and timed
them at SS with OpenROAD's timer ``sta`` and with the router's own timer, each on two SPEF files of the same
layout, sign-off's and the one that the flow's report had extracted.

.. list-table::
   :header-rows: 1

   * - Timer
     - Liberty
     - SPEF
     - SS setup (ps)
     - SS hold (ps)
   * - ``sta``
     - sign-off's
     - sign-off's
     - +50.24
     - +19.51
   * - ``sta``
     - sign-off's
     - the flow's
     - +41.93
     - +19.82
   * - the router's own
     - sign-off's
     - sign-off's
     - +50.07
     - +19.52
   * - the router's own
     - sign-off's
     - the flow's
     - +41.92
     - +19.84
   * - the router's own
     - the flow's
     - the flow's
     - +41.92
     - +19.84
   * - the router's own, gate inputs one by one
     - sign-off's
     - sign-off's
     - +50.25
     - +19.52

``sta`` on sign-off's SPEF gives sign-off's figures exactly, and each timer gives the same slack on the same
SPEF to within 0.2 ps. The parasitics therefore make the whole gap at SS. Both extractions read the kit's one
rules file, but the flow's report used the router's own extractor, while sign-off extracts with OpenROAD and
sets the via resistances that the technology LEF lacks. Over the 67,193 nets the router's SPEF holds 64.93 pF
against sign-off's 59.31 pF (+9.5%, +16% on the median net) and 1.9% less resistance. Of the router's own
extraction settings that we tried, the nearest still read 1.6% more capacitance, and the best slack was
3.5 ps short of sign-off's.

The flow's worst endpoint, ``u_lane_array.g_lane[3].u_lane.product_q_cos[25]``, shows the cause stage by
stage. The pin loads are equal, but each wire carries more capacitance, and the data cells slow down under
it. Two of its stages (fanout, load in fF, slew, delay and arrival in ps), as ``sta`` times them on sign-off's
SPEF::

    23   15.90   88.71   53.97  414.69 ^ _066075_/Y (AND2x2_ASAP7_75t_SL)
    11    7.42   76.30   47.60  464.41 v _066076_/Y (INVx1_ASAP7_75t_SL)
                                 50.30   slack (MET)

and on the flow's::

    23   16.34   90.96   55.05  415.91 ^ _066075_/Y (AND2x2_ASAP7_75t_SL)
    11    7.62   78.38   48.73  466.76 v _066076_/Y (INVx1_ASAP7_75t_SL)
                                 41.93   slack (MET)

The net between these two cells has 3.25 fF in sign-off's SPEF and 3.68 fF in the flow's. Summed over the
path:

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Sign-off's SPEF
     - The flow's SPEF
     - Change
   * - Launch clock, cells
     - 238.53
     - 238.32
     - -0.21
   * - Launch clock, wires
     - 28.95
     - 27.81
     - -1.14
   * - Data, cells
     - 896.91
     - 905.35
     - +8.44
   * - Data, wires
     - 6.08
     - 6.05
     - -0.03
   * - Capture clock, cells
     - 204.20
     - 203.83
     - -0.37
   * - Capture clock, wires
     - 22.38
     - 21.33
     - -1.05
   * - Clock reconvergence pessimism
     - 33.28
     - 33.34
     - +0.06
   * - Setup time
     - 26.29
     - 26.30
     - +0.01
   * - Slack
     - 50.30
     - 41.93
     - -8.37

The other items agree. Both timers apply the 5% derates early and late to cells and wires, on clock and data
paths alike, and remove the same reconvergence pessimism (33.28 and 33.22 ps on this path). Sign-off loads the
RVT, LVT and SLVT views with its own copy of the sequential Liberty, in which the clock gate's falling arc has
no condition, and the flow loads LVT and SLVT as shipped. The design has no RVT cell and no clock gate held
open, so both sets give +41.92 ps. The input slew at the clock port is split differently between the port's
driver and its wire (7.67 plus 0.28 ps against 7.95 ps) and adds up to the same. Both timers reduce the SPEF
networks themselves and agree stage by stage to 0.02 ps, with one exception.

That exception is the whole difference between the timers. On sign-off's worst path an AO32x1 has A1 and B1
on one net, and the router's own timer takes such inputs as switching together. It gave 21.34 ps of output
slew against 20.69 ps in ``sta``, and 0.18 ps more delay in the next full adder. Timed one input at a time,
it gives 20.71 ps and a slack of +50.25 ps. On the previous layout the same comparison had found 4 to 5 ps on
an OA33x2 and an AO32x1. That fits the same cause, but that layout has been replaced and was not rechecked.

Port budgets
------------

With the same extraction, the first rebuilt layout (the extraction and the timer setting alone, not committed
on their own) still read its port paths differently. Sign-off read TT setup +220.39 ps and FF +269.34 ps on
``rpt_ready`` to ``u_report_fifo.head[1]``, and SS hold +18.38 ps on an AHB input. The flow's report read
+215.8, +262.7 and +20.0 ps. The constraints count the port delays from the mean clock arrival at the
registers, and the report had read them before the parasitics. On the same layout, reading the constraints
again after the SPEF, and the SPEF after them as sign-off does, gave +220.5, +269.3 and +18.3 ps.

Fix
---

- OpenROAD extracts each routed stage from its DEF with the kit's rules and the platform's via resistances,
  as sign-off does. The routed repair and the routed reports read that SPEF, so the report's SPEF is now
  identical to sign-off's but for its date.
- Each session of the router has its timer take the inputs of a gate one by one.
- The routed repair and the reports read the constraints again once the extracted wires are in, then the SPEF.

We also had global route read the constraints again on its wire estimates (commit 0e6d7fc). Its hold repair
then put a buffer on ``rpt_ready``, where sign-off read +14.1 ps of FF hold without one, and that port path
lost 16.7 ps of TT setup. Global route went back to reading them once, before the estimates (commit 072cf86).

The routed repair now starts from SS setup +53.8 ps and hold +16.3 ps (scan enable free) and adds 102 cells,
against 118 before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, flow (ps)
     - Before, sign-off (ps)
     - After, flow (ps)
     - After, sign-off (ps)
   * - SS setup
     - +41.9
     - +50.2
     - +53.78
     - +53.86
   * - SS hold
     - +19.8
     - +19.5
     - +20.9
     - +20.88
   * - TT setup
     - +200.5
     - +212.9
     - +220.47
     - +220.39
   * - TT hold
     - +10.5
     - +10.4
     - +11.6
     - +11.62
   * - FF setup
     - +253.6
     - +266.0
     - +269.34
     - +269.06
   * - FF hold
     - +5.9
     - +5.8
     - +6.6
     - +6.63

Before is the route of commit d0c4605, after the route of commit 072cf86. Each column pair is one layout,
timed by the flow's report and by sign-off's slack check, which passed on both. The flow's hold is printed to
0.1 ps. The largest difference left is 0.28 ps of FF setup on the ``rpt_ready`` port path.

Not checked
-----------

We cannot say which extraction is nearer the silicon. Both read the same rules, and no field solver was run.
The flow now follows sign-off's because that is the figure signed off. Whether inputs that switch together
slow a gate as the router's timer says was not checked either. The hand-off views still take the router's own
extraction, so their SPEF files carry about 9.5% more capacitance than sign-off's. Shift mode was timed by
sign-off only, and no other sign-off check was run on the new route. The placement and clock-tree stages also
run with the changed timer setting, but their figures were not compared with sign-off.
