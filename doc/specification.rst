CLI SRS-RSRP engine specification
=================================

The engine measures the cross-link interference SRS-RSRP of up to five neighbor sounding resources in one OFDM
symbol and removes each measured resource from the received tones before it measures the next. It takes the
comb-4 tones of a symbol from the downlink FFT (up to 272 PRBs, 816 tones), correlates each resource's known
sequence against a window of 24 delay taps, keeps the strongest tap and up to two neighbors, reports the RSRP
and subtracts the rebuilt resource from the tones. It is one flat hard macro, ``cli_rsrp``, on ASAP7 at
983.04 MHz, and the modem places four copies, one per receive antenna.

The measured quantity is SRS-RSRP as defined in TS 38.215 (NR; Physical layer measurements), section 5.1. The
sequences are the low-PAPR sequences of TS 38.211 (NR; Physical channels and modulation), section 5.2.2, with
the cyclic shift of the sounding reference signal in section 6.4.1.4. The ports, the registers and what is seen
at them are given in the interface description (CLI SRS-RSRP engine interface). The bit-exact reference model
follows this document.

Function
--------

Software writes a pending configuration of five resources over AHB-Lite and commits it. Each resource has an
enable, a start tone, a length M, a group number u, a base sequence number v, a cyclic shift n_cs and a delay
window offset. A commit is checked and copied to the active configuration at a symbol boundary.

A symbol arrives on the tone stream between ``tone_first`` and ``tone_last`` and is written into one of two
residual sets. When the set is full and a configuration is active, the sequencer measures the enabled resources
strongest first. For each one it runs 24/L correlation passes over the resource's M tones, picks the kept taps,
computes the RSRP and then runs one regenerate-subtract pass that writes the residual back into the set. Each
resource therefore sees the residual left by the resources measured before it. One 64-bit report per enabled
resource leaves on the report stream, and the 24 tap sums and a residual summary of each resource go into the
profile SRAM, where software can read them.

Lengths M run from 36 to 816 tones in steps of 12 (M = 3 m_SRS on comb 4). Lengths 12 and 24 use tabulated
sequences in TS 38.211 and are not supported.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 60 12

   * - module
     - function
     - cells at L = 8, estimate
   * - ``tone_ingress``
     - tone stream, set selection, tone counter, framing, overrun and held-start errors
     - 500
   * - ``residual_buffer``
     - two sets of four ``sram_256x32`` (bank = tone mod 4, address = tone div 4), port steering
     - 1,500
   * - ``seq_gen``
     - ZC phase by two modular adds per tone, cyclic-shift ramp, phase to angle, sine and cosine
     - 2,500
   * - ``despread``
     - residual tone times the conjugate sequence, rounding, registered broadcast to the lanes
     - 1,800
   * - ``lane_array``, ``corr_lane`` x L
     - tap twiddle, complex multiply, 28-bit saturating complex accumulator, dump register
     - 28,000
   * - ``peak_rsrp``
     - tap powers, strongest tap, kept taps, weights, tap estimates, RSRP
     - 3,500
   * - ``regen_subtract``
     - three tap twiddles, weighted sum, times the sequence, subtract, round, saturate
     - 10,000
   * - ``engine_seq``
     - resource order, passes, set hand-over, hazard gap, cycle counters
     - 1,200
   * - ``profile_store``
     - ``sram_128x64``, engine writes, AHB reads
     - 800
   * - ``report_fifo``
     - four-entry report queue
     - 800
   * - ``ahb_slave``, ``config_regs``
     - register map, pending and active configuration, per-resource constants, status
     - 3,500
   * - ``cdc_*``, ``reset_sync``, ``clock_gate``, ``sync_cell``
     - crossings, reset synchronizers, clock gates
     - 600

The lanes dominate the cell count. ``LANES`` (L) is 6, 8 or 12, and the first synthesis sets it to the value
whose cell count comes nearest 50,000. Every cycle budget below is written for any L.

The values passed between units, in the units of the numerics section:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - value
     - width
     - range and scale
   * - residual tone x (I and Q)
     - 16 bits
     - two's complement, as received
   * - sequence and twiddle factors
     - 10 bits
     - -511 to 511, 511 is one
   * - despread tone y
     - 17 bits
     - x times conj(r) / 512, at most 46,300 in magnitude
   * - lane product p
     - 18 bits
     - y times the twiddle / 512
   * - tap sum a_j
     - 28 bits
     - saturating, at most 816 x 46,300 = 37.8 million, so 11 dB below the clamp
   * - tap power P_j
     - 41 bits
     - unsigned, from the tap sums shifted right by 8
   * - weights W
     - 26 bits
     - Q28 (value times 2^28)
   * - tap estimates h, normalized taps b
     - 22 bits
     - 4 fractional bits, one path of amplitude A gives 16 A
   * - RSRP
     - 32 bits
     - power per tone in squared input LSBs, full scale about 2.1 x 10^9
   * - regenerated tone z
     - 20 bits
     - integer
   * - residual energy E, checksum C8
     - 48 and 8 bits
     - per resource, over its M tones

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - clock
     - frequency
     - use
   * - ``clk``
     - 983.04 MHz (1017.25 ps)
     - compute domain, eight times the 122.88 MHz NR sample rate
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - AHB-Lite fabric, asynchronous to ``clk``
   * - both, mode shift
     - 100 MHz
     - scan shift, chains 0 to 14 on ``clk`` and chain 15 on ``hclk``

At 983.04 MHz the budget between flops is about 700 ps of LVT logic, once the 30 ps uncertainty and the 5% OCV
derate are taken off the period. That is one 28-bit add with its clamp or one stage of a multiplier array, so
every multiplier has two stages and the sine tables are one-stage quarter-wave ROMs. The accumulator loop holds
the clear mux, the 28-bit add and the overflow clamp and nothing else.

Every signal between the domains passes a ``sync_cell`` (two flops) or is a bus held stable by its source while
a synchronized request or acknowledge says so:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - crossing
     - direction
     - method
   * - commit request and acknowledge
     - both
     - 4-phase level handshake. The pending registers are read across while they are frozen.
   * - profile read
     - both
     - 4-phase handshake. The entry address is held by the ``hclk`` side and the 64-bit entry by the ``clk``
       side.
   * - ERRORS clear
     - both
     - 4-phase handshake with the write-one-to-clear mask held by the ``hclk`` side. Every ERRORS write runs it,
       even with a zero mask.
   * - ERRORS flags, STATUS[2:1]
     - ``clk`` to ``hclk``
     - level synchronizers (the flags are sticky)
   * - SYMBOLS, configuration tag
     - ``clk`` to ``hclk``
     - Gray codes from a ``clk`` register, two synchronizer flops and one more ``hclk`` stage that is held at 0
       while the compute domain is seen in reset
   * - compute domain in reset
     - ``clk`` to ``hclk``
     - two-flop synchronizer of the compute reset synchronizer's output (STATUS[3])
   * - fabric domain in reset
     - ``hclk`` to ``clk``
     - two-flop level synchronizer of the ``hclk`` reset synchronizer's output, no asynchronous clear. It
       returns to ``hclk`` through a second synchronizer for the pending registers' clear.

Clock gates are ICG cells behind ``clock_gate``, one for each lane, the sequence and regeneration datapath, the
peak unit, the ingress and the configuration banks. Their test enable is ``scan_en``. Every clock gate opens
while its own domain is in reset, so a synchronous reset reaches flops behind a closed gate.

Both clock networks are held to a transition of 60 ps at every pin, at every corner and in both modes. That
covers the trunk and tree buffers, the clock gates, the SRAM buffers and the clock pins of registers and SRAMs,
and each mode's constraints state it as ``set_max_transition -clock_path`` on ``clk`` and ``hclk``. The 60 ps is
the bound that sign-off applies to the kit's clock pins at the typical corner. We hold it at the slow corner
too, where the edges are slowest, and the tree is built to meet it there.

A compute reset sets the tag and the symbol count to 0 at once, which changes several Gray bits together. The
counts cross through a two-flop synchronizer and then one more ``hclk`` register. The first synchronizer stage
can catch the jump half taken while the reset view (STATUS[3]) still shows the domain running. The reset view lags
that capture by at most one ``hclk`` edge, so the extra register holds the mixture until the reset view is 1.
While STATUS[3] is 1 the register read forces STATUS[7:4] and SYMBOLS to 0. Both therefore read 0 in every cycle
in which STATUS[3] reads 1, the first included, and a read never returns a mixture.

Floorplan
---------

The outline is an L. Its north-east corner, 40% of the width by 45% of the height, belongs to the FFT output
buffer, and the die and core are drawn as that polygon. The residual SRAM traffic and the despread broadcast set
the layout around the notch's inner corner.

* Residual set 0 is a row of four ``sram_256x32`` in the west arm just above the inner corner. Its east end
  stands about 12 um west of the notch's east-facing wall, and that strip holds the ingress beside the tone pins.
* Residual set 1 is a row of four in the south arm. Its top is against the notch's north-facing wall and its east
  end on the die's east edge.
* Each row is two mirrored pairs whose pin faces share a routing channel of about 12 um, which also holds the hold
  buffers of the SRAM inputs.
* The sequence generator, despread and sequencer form a hub at the inner corner.
* The lanes fill the quadrant south-west of the hub on both sides of the broadcast trunk. AHB, configuration and
  the crossings take a strip along the south edge below them.
* The regenerate-subtract unit sits in the south arm below set 1.
* The peak and RSRP logic, the profile SRAM and the report FIFO sit in the west arm beside the report pins.
* Macros sit on the placement grid with a 2 um halo. SRAM clock pins hang on the register tree, not on a macro
  tree.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - edge
     - layer
   * - ``tone_*``
     - notch, east-facing wall, beside the ingress strip
     - M4
   * - ``rpt_*``
     - west, upper part
     - M4
   * - ``ahb_*``, clocks, resets, ``scan_*``
     - south (``clk`` under the lane array, so the tree trunk runs straight north)
     - M5

Signals route on M1 to M7. The grid has M1 and M2 followpins, M5 and M6 straps 5.4 um apart, and an M8 and M9
mesh 10.8 um apart whose M9 straps are the supply pins. M8 runs over every second M6 strap and joins it through
M7 straps of 0.544 um, one pair every 21.6 um under the M9 straps, only where they cross. SRAM supply pins on M4
join M5 straps over each macro.

Static IR drop is held to 3% per rail, with each SRAM counted at 1.5 mW on top of its view's own figure (an
estimate). The modem's upper grid crosses the block at right angles to the M9 straps, with VDD and VSS straps
alternating every 25 um, so each rail lands every 50 um, the pitch of the modem's supply bumps. Each of its
straps lands on every M9 strap of its own net that it crosses, the first VDD row 25 um and the first VSS row
50 um above the block's lower edge, and the drop is computed with the block fed at these landings alone. A
denser upper grid or a pad over the straps can only lower the drop, so this landing is taken as the bound.

Clock nets above the leaves are routed on M5 to M7, where the wire has about a third of the lower layers'
resistance, and the trunk of ``clk`` runs on M7. Leaf nets are left to M2 to M7, so that they reach the register
pins without via stacks.

Sizes
~~~~~

The SRAM area comes from the LEF sizes:

=================  =====  ==============  =====================
macro              count  size (um)       area (um2)
=================  =====  ==============  =====================
fakeram7_256x32    8      8.36 x 42.0     8 x 351.1 = 2,809
fakeram7_128x64    1      16.72 x 21.6    361
total                                     3,170
=================  =====  ==============  =====================

The architecture's estimate of 7,840 um2 of cells after scan insertion gave an L of (7,840 + 3,170) / 0.53 =
20,770 um2. The first synthesis at six lanes came out larger, and the scan netlist with its taps and the SRAMs
covers 11,716 um2, so the L needs 11,716 / 0.53 = 22,106 um2 of core. The L keeps 1 - 0.40 x 0.45 = 82% of its
bounding box, which gives a die of 163.566 x 170.1 um (3,029 sites by 630 rows, 22,822 um2 of L) with a notch of
65.448 x 76.41 um and a core 1.08 um inside the die. A residual row is four macros (33.4 um), two 12 um pin
channels and 4 um of halos between the pairs, about 61 um, which fits under the 65 um notch wall in the south
arm. The south arm is 93.69 um high, and below set 1 (42 um and its halo) about 49 um remain for the
regenerate-subtract unit.

.. list-table::
   :header-rows: 1

   * - outline
     - corners (um), counter-clockwise from the origin
   * - die
     - (0, 0), (163.566, 0), (163.566, 93.69), (98.118, 93.69), (98.118, 170.1), (0, 170.1)
   * - core
     - (1.08, 1.08), (162.486, 1.08), (162.486, 92.61), (97.038, 92.61), (97.038, 169.02), (1.08, 169.02)

The 53% is taken on the scan netlist at the first placement, before the clock tree and repair, because the scan
swap adds 11 to 13% of cell area. No region of the floorplan may exceed about 65% cell density against the first
synthesis's unit areas. The outline is fixed at RTL freeze. The freeze was first declared on an L of 163.08 x
169.02 um, which gave 53.5%, and the outline above, at 53.0% and with a bounding box of 27,823 um2, replaced it
once before the release. It is the frozen outline from then on.

Spare cells
-----------

From release 1.2 on, a fix found late in the modem's schedule is made in the metal layers alone, on the base
layers of the released macro. The block therefore carries clusters of unused cells that such a change can wire
in. The fixes we plan for are small: a sticky flag or a changed compare on the ``clk`` side, a register bit or a
read-back field on the ``hclk`` side, a changed constant, or an extra term in an enable. Each needs a flop of its
own clock, a few two-input gates, an inverter or a multiplexer.

Each cluster holds the same 39 cells, all LVT (SLVT is held to 25% of the cells and is kept for timing), in
drives of x1 and x2, which suit the short wires of a patch:

.. list-table::
   :header-rows: 1
   :widths: 22 34 8 36

   * - kind
     - cell
     - count
     - use in a fix
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 4
     - a sticky flag, a register bit, a pipeline stage; the scan flop that the registers of both clocks use
   * - inverter, buffer
     - ``INVx1``, ``INVx2``, ``BUFx2``
     - 4, 2, 2
     - a changed polarity, a repowered branch
   * - two-input gate
     - ``NAND2x1``, ``NOR2x1``, ``XOR2x1``, ``XNOR2x1``
     - 5, 5, 2, 2
     - an extra term in an enable, a changed compare or constant bit
   * - complex gate
     - ``AOI22x1``, ``AO22x1``, ``OAI22x1``
     - 3, 3, 2
     - a multiplexer (an ``AO22`` with an inverter on one select leg, since the LVT library has no ``MUX2``)
   * - tie
     - ``TIELOx1``, ``TIEHIx1``
     - 4, 1
     - the tie-low cells hold every input of the cluster; the tie-high cell's output is free for a change that needs
       a constant one

A cluster's four flops are shared between ``clk`` and ``hclk`` in proportion to the clocks of the registers that
place it: a cluster with 5% or more ``hclk`` registers has at least one ``hclk`` flop, and one with 5% or more
``clk`` registers keeps at least one ``clk`` flop. The AHB front end's 25 flops with an asynchronous reset have no
spare of their kind. A fix there uses a spare scan flop with the synchronized fabric reset.

Clusters
~~~~~~~~

There are 22 clusters, 858 cells in all, about 1.4% of the placed cells. They are weighted by where fixes land and
by how far a patch's wires would otherwise run. Each cluster stands at the mean position of a group of its units'
registers after the first global placement, so it follows the data flow as the placer laid it out:

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 20

   * - clusters
     - units
     - count
     - registers split
   * - ``lanes0`` to ``lanes3``
     - correlator lanes
     - 4
     - by halves
   * - ``regen0`` to ``regen2``
     - regenerate-subtract
     - 3
     - by halves
   * - ``bus0`` to ``bus2``
     - AHB-Lite slave, configuration registers and crossings, reset synchronizers
     - 3
     - by halves
   * - ``peak0`` to ``peak2``
     - peak search and RSRP
     - 3
     - by halves
   * - ``residual0`` to ``residual3``
     - residual buffer control, one in each pair's pin channel of both rows
     - 4
     - by channel
   * - ``seq0``
     - sequencer
     - 1
     -
   * - ``hub0``
     - sequence generator and despread
     - 1
     -
   * - ``fifo0``, ``profile0``
     - report FIFO, profile store
     - 1 each
     -
   * - ``ingress0``
     - tone ingress, in the strip beside the tone pins
     - 1
     -

"By halves" splits a group's registers at the median of its longer extent until there is one part for each
cluster. A residual row is 42 um tall and its pin channels are the only rows among its SRAMs, so each channel has a
cluster of its own, at the mean of the residual buffer's registers in that channel. A cluster is a block four rows
tall (about 4.5 um wide) on legal sites, at the free place nearest to its anchor. None stands in the notch, in an
SRAM's 2 um halo, in the 4 um between the two pairs of a row (all halo), or within 1.5 um of the compute clock's
trunk, which rises from the ``clk`` pin to the notch's level. Every spare and tie cell is fixed.

A unit's gates spread wider than its registers, so the anchors are then held to the reach. Every logic cell of
the global placement outside the notch is measured against them, and while one stands more than 38 um from
every anchor the nearest anchor is pulled toward it until it is within. The 7 um left of the 45 um bound cover
the cluster's own extent, legalization and the cells that later repairs add. On the release layout this pulls
``fifo0`` 13.5 um north, to the gates at the west edge below the profile SRAM, and ``peak1`` 2.6 um west.

Reach
~~~~~

From every logic cell of the final layout the nearest spare of each kind (flop, inverter or buffer, two-input
gate, complex gate) lies within 45 um, and from every register the nearest spare flop of its own clock, both
measured between cell centres along the axes. The bound allows for the pin channels of set 1, whose upper ends
are about 40 um from the nearest rows outside the row. The spare check measures it on the routed layout.

Ties and clocks
~~~~~~~~~~~~~~~

Every input of a spare is tied low through a tie cell of its own cluster, at most 20 inputs a tie cell, and
every output is left unconnected. The spares, their tie cells and tie nets are ``dont_touch``, so that no repair
sizes, moves or removes them.

Each spare flop's clock pin is on its own clock's port net (``clk`` or ``hclk``, ahead of every clock gate) before
the tree is built, so the tree takes it as a sink. A flop with its clock pin tied would be an unclocked register
to the timer, which the sign-off's constrained check does not pass. The tree builder stops on a ``dont_touch``
sink, so the spare flops are released for the trunk and the trees and held again before the tree's sizing and the
timing repair. The 88 spare flop clock pins (83 on ``clk``, 5 on ``hclk``) cost clock power, which the run
record of release 1.2 gives against release 1.1.

Scan
~~~~

A spare flop's ``D``, ``SI`` and ``SE`` are tied low, and it stays outside the scan chains while unused. The
stitching stage runs before the spares are inserted and never sees them. The scan check, the floorplan check
and the scan shift simulation take a flop as a spare only if its name has the prefix, its ``QN`` drives nothing
and its inputs are on tie cells. A functional flop outside every chain still fails them. On the layout of a
change, the three checks and the spare check also read the committed list of used spares: a listed spare is a
functional cell that must stand in its place, and a prefixed flop in a chain that the list lacks still fails.

A change that uses a spare flop keeps full scan by joining it to a chain of its own clock, next to the chain
stage nearest to it: ``SE`` goes to the scan enable net that feeds that stage, ``SI`` to the net that fed the next
stage's ``SI`` (the previous stage's ``QN``), and the next stage's ``SI`` to the spare's ``QN``. The scan flops have
``QN`` only, so each added stage inverts once more, which the scan shift simulation traces. The chain grows by one
flop, against the limit of 1,000.

Finding them
~~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<kind><n>`` (for example ``spare_regen1_nand2_3``), and its tie nets
``spare_<cluster>_low<n>``. The spare stage writes the list of spares, one line each with the name, kind, cell,
location, orientation, cluster, clock and the tie net of each input. ``doc/spare_cells.tsv`` is that list as
generated by the spare stage of the release build, copied by ``make spare-list``, and a build fails its sign-off
target when its own list differs.

The spare check compares the final layout with the list written at insertion: the same cells, kinds, places and
ties, each output unread and each flop's clock pin on its tree, and the reach bound. It fails when one of them
differs or is missing.

Cost
~~~~

The 858 cells take 106 um2 of sites, 0.48% of the L's core. The 53% starting utilization is taken on the scan
netlist before the spares go in, so it is unchanged. Area, leakage at TT, clock power and utilization against
release 1.1 are given in the run record of release 1.2.

Cycle budget
------------

Each measured resource takes P = 24/L correlation passes and one subtract pass, each reading its M tones once
at one tone per cycle, plus a fixed overhead. The first tone of a pass clears the accumulator through its mux
and the finished sum moves to a dump register in the same cycle, so passes run back to back. The per-resource
bound is (P + 1) M + 64 cycles, and the overhead is spent as follows:

=================================================================  ======
step                                                               cycles
=================================================================  ======
read latency from the address register to the accumulators         10
last pass's tap powers, peak and kept taps                         14
weights of the kept taps and regeneration pipeline fill            14
residual read to write-back drain of the subtract pass (lag 5)     6
hazard gap before the next resource's first read                   8
margin                                                             12
total                                                              64
=================================================================  ======

The steps use 52 cycles, so 12 remain as margin. A skipped resource and a symbol with no enabled resource each
take at most 64 cycles. Tap powers of passes 0 to P - 2 are compared while the next pass runs, and the RSRP and
the report are made off the critical schedule. The per-resource constants are computed while a commit is
outstanding, so a commit costs no cycles.

Cycles at M = 816:

=====  ===  ============  ==============  ==============
L      P    one resource  four resources  five resources
=====  ===  ============  ==============  ==============
6      4    4,144         16,576 (47%)    20,720 (59%)
8      3    3,328         13,312 (38%)    16,640 (47%)
12     2    2,512         10,048 (29%)    12,560 (36%)
=====  ===  ============  ==============  ==============

The percentages are of a 30 kHz symbol. A symbol with its normal cyclic prefix is 4,096 + 288 = 4,384 samples
of 122.88 MHz (TS 38.211, section 5.3.1), or 35,072 ``clk`` cycles, and a slot of 14 symbols averages 35,109.
The steady-state limit is 4 ((24/L + 1) 816 + 64) cycles between the last reports of successive symbols for four
resources of 816 tones, 13,312 at L = 8 and 16,576 at L = 6. The requirements quote 13,400 at L = 8.
The design uses 43 to 48 cycles of overhead a resource, hand-over included, and the testbench's workload run
measures 16,476 cycles at L = 6.

Two residual sets let the next symbol arrive while the engine works on the current one. In the subtract pass the
residual read and its write-back are exactly 5 cycles apart (address register to write). The write bank is then
the read bank plus one, so the single-port banks never see two accesses in a cycle. A lag of exactly 4, or any
multiple of 4, would collide. The lag of 5 is within the 8-cycle bound of the requirements.

Pipeline
~~~~~~~~

The sequencer issues one tone per cycle and lines the units up by these fixed latencies:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - cycles
     - measured from, to
   * - residual read
     - 4
     - read request to read data
   * - sequence generator
     - 4
     - tone request to r(n)
   * - despread
     - 2
     - x and r(n) in, y out
   * - lanes
     - 7
     - last tone of a pass into the lanes, to the dump of the pass's tap sums
   * - regeneration
     - 7
     - r(n) into the regeneration, to the residual read data of the same tone
   * - subtract
     - 1
     - residual read data to x'
   * - write-back lag
     - 5
     - residual read to write-back of the same tone, at the SRAM pins

In a correlation pass the sequence request and the residual read of a tone are issued in the same cycle, so r(n)
and x reach the despread together. In the subtract pass the read is issued 7 cycles after the sequence request,
so the regenerated tone is ready when x arrives, and the write-back follows 5 cycles after the read (4 for the read
and 1 for the subtract). The next resource's first read waits until the last write-back has reached the macro.

Numerics
--------

Every rule in this section is bit-exact. ``>>>`` is an arithmetic shift (division rounded toward minus
infinity), and "rounded" means adding half of the divisor before the shift, so ties round up. A saturation
clamps a value to the range of a two's complement number of the stated width.

Angles and sine
~~~~~~~~~~~~~~~

Angles are in 1/1024 of a turn, 10 bits, taken mod 1024. The quarter-wave table SQ[i] = round(511 sin(2 pi i /
1024)) for i = 0 to 256 is ``SINE_QUARTER`` in the generated table package ``cli_rsrp_tables_pkg``. For an
angle a = 256 Q + i:

* S(a) = SQ[i] in quadrant 0, SQ[256 - i] in quadrant 1, -SQ[i] in quadrant 2 and -SQ[256 - i] in quadrant 3.
* C(a) = S((a + 256) mod 1024).

Both are signed 10-bit values from -511 to 511.

Sequence
~~~~~~~~

The sequence of a resource follows TS 38.211, section 5.2.2.1, for lengths of 36 or more, and section 6.4.1.4
for the cyclic shift (n_cs,max = 12 on comb 4). The per-resource constants are computed on the ``clk`` side from
the pending configuration while a commit is outstanding, and copied to the active configuration with it:

* index = M / 12, N = ``ZC_PRIME[index]`` (the largest prime below M), R = ``ZC_RECIPROCAL[index]`` =
  round(2^24 / N).
* A = N (u + 1), q0 = floor((2A + 31) / 62), f = floor(2A / 31) mod 2.
* q = q0 + v if f = 0, else q0 - v, then q = q mod N.

This is q = floor(q_bar + 1/2) + v (-1)^floor(2 q_bar) with q_bar = N (u + 1) / 31, in integers.

For tone n = 0 to M - 1 of the resource (tone index k = start + n in the symbol):

* m = n mod N. The ZC phase t(m) = q m (m + 1) / 2 mod N is made by the recurrence t(0) = 0, s(0) = q,
  t(m + 1) = (t(m) + s(m)) mod N, s(m + 1) = (s(m) + q) mod N, which restarts at m = N.
* a_zc(n) = ((t R + 2^13) >> 14) mod 1024. The product t R is below 2^25.
* c(n) = n_cs n mod 12, made by adding n_cs mod 12 at each tone, and a_cs(n) = ``SHIFT_ANGLE[c]`` =
  round(1024 c / 12).
* a_r(n) = (a_cs(n) - a_zc(n)) mod 1024, and r(n) = C(a_r) + j S(a_r).

Despread
~~~~~~~~

With x = xi + j xq the residual tone, Cr = C(a_r(n)) and Sr = S(a_r(n)):

* yi = (xi Cr + xq Sr + 256) >>> 9
* yq = (xq Cr - xi Sr + 256) >>> 9

This is y = x conj(r) / 512, rounded, 17 bits.

Taps and lanes
~~~~~~~~~~~~~~

Tap j = 0 to 23 lies at delay d_j = (offset + j) mod 1024 samples of 122.88 MHz, with the offset from the
configuration, so a window can wrap past 1023. Lane l in pass p takes tap j = p L + l. The twiddle angle is
th(n) = d_j n mod 1024, made by adding d_j at each tone, with n counted from the resource's first tone. The lanes
and the regeneration use the same angle.

* pi = (yi C(th) - yq S(th) + 256) >>> 9
* pq = (yi S(th) + yq C(th) + 256) >>> 9
* a_j starts at 0 and takes a_j = sat28(a_j + p) per component for n = 0 to M - 1 in order of n.

sat28 clamps to [-2^27, 2^27 - 1]. The tap sum a_j = (ai_j, aq_j) is the value after tone M - 1.

Peak and kept taps
~~~~~~~~~~~~~~~~~~

* s_i = ai_j >>> 8, s_q = aq_j >>> 8 (20 bits), and P_j = s_i^2 + s_q^2 (41 bits, unsigned).
* The peak j* is the smallest j with the largest P_j.
* For M of 408 or more, j* - 1 is kept if j* >= 1 and 4 P(j* - 1) >= P(j*), and j* + 1 is kept if j* <= 22 and
  4 P(j* + 1) >= P(j*). For M below 408 only j* is kept.

The kept set K is taken in ascending order of j and has 1, 2 or 3 taps. Note that for M of 408 or more a window
of all-zero sums keeps j* = 0 and j* + 1, because both powers are 0.

Weights
~~~~~~~

Taps one sample apart overlap over M comb tones by abs(D_M(1)) / M, where D_M(k) is the sum over n of
exp(j 2 pi k n / 1024). This is 0.24 at M = 816, 0.76 at 408 and 0.998 at 36, so the kept taps are weighted by the
inverse of their overlap matrix and not by 1/M alone. For a kept set of size s, G is the s x s matrix with
G(a, b) = D_M(a - b) / M, and the weights are W = round(2^28 inv(G) / M) per real and imaginary part, 26-bit
signed, indexed by M / 12. The table generator computes them into the tables named below. Row and column
0 belong to the lowest kept j, and size 2 uses the same table whether the pair is (j* - 1, j*) or (j*, j* + 1).

* Size 1: W = ``WEIGHT_ONE`` (= round(2^28 / M)).
* Size 2: W00 = W11 = ``WEIGHT_TWO_00`` (real), W01 = ``WEIGHT_TWO_01_RE`` + j ``WEIGHT_TWO_01_IM``, W10 =
  conj(W01).
* Size 3: W00 = W22 = ``WEIGHT_THREE_00`` and W11 = ``WEIGHT_THREE_11`` (real), W01 = W12 =
  ``WEIGHT_THREE_01_RE`` + j ``WEIGHT_THREE_01_IM``, W10 = W21 = conj(W01), W02 = ``WEIGHT_THREE_02_RE`` + j
  ``WEIGHT_THREE_02_IM``, W20 = conj(W02).

The tables for sizes 2 and 3 are zero below index 34 (M = 408), where they are never used.

Tap estimates and RSRP
~~~~~~~~~~~~~~~~~~~~~~

* hfull_k = sum over l of W_kl a_l, with exact complex products and a 56-bit sum.
* h_k = sat22((hfull_k + 2^23) >>> 24) per component. sat22 clamps to [-2^21, 2^21 - 1].
* b_k = sat22((``WEIGHT_ONE`` a_k + 2^23) >>> 24) per component.
* rfull = sum over k of (b_k.i h_k.i + b_k.q h_k.q), signed and exact.
* RSRP = rfull >>> 8, clamped to [0, 2^32 - 1].

h_k and b_k have 4 fractional bits. RSRP is the power per tone of the regenerated resource, h^H G h = Re(b^H h),
in squared input LSBs, not the sum of the kept taps' powers.

Regeneration and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The subtract pass runs over n = 0 to M - 1 with the same r(n). For each kept tap th_k(n) = d_k n mod 1024 with
d_k = (offset + j_k) mod 1024.

* zi_full = sum over k of (h_k.i C(th_k) + h_k.q S(th_k)), zq_full = sum over k of (h_k.q C(th_k) - h_k.i
  S(th_k)), which is z = sum of h_k exp(-j 2 pi th_k / 1024).
* z = sat20((z_full + 2^12) >>> 13) per component (sat20 clamps to [-2^19, 2^19 - 1]).
* xhi_full = zi Cr - zq Sr, xhq_full = zi Sr + zq Cr, which is z r scaled by 512.
* x' = sat16(((x <<< 9) - xh_full + 256) >>> 9) per component.

x' is written back to the residual set at tone k = start + n.

After its subtract pass each measured resource gives E = sum of (x'i^2 + x'q^2) over its M tones (48 bits) and
C8 = (sum of (x'i + x'q)) mod 256.

Saturation
~~~~~~~~~~

A resource's saturation flag is set when sat28 of a tap sum, sat22 of an h component, sat20 of a z component or
sat16 of a residual component clamps in that resource. Note that b_k cannot clamp, because the magnitude of a_k is
at most 46,300 M. Only the residual clamp is reachable with real signals (a full-scale input minus a regenerated
tone), and the reference model's self-test reaches it with full-scale noise.

Schedule
--------

A symbol is measured when its set is full (``tone_last`` received) and a configuration is active. Its received
tone count T (1 to 816) is the number of tones stored.

The ingress writes a new symbol into the lowest free set. It judges this on the set state before the release of
that cycle, so a set that the engine frees in the cycle of a ``tone_first`` is not taken by that symbol. A
``tone_first`` that discards an open symbol reuses the open symbol's set. The ingress raises the framing and
overrun pulses whether or not a configuration is active, and one overrun pulse for every dropped tone. It raises
the held-start pulse (ERRORS[5]) in every cycle in which ``tone_valid`` and ``tone_first`` are 1, ``tone_ready``
is 0 and both sets are claimed. Just after reset ``tone_ready`` is 0 with both sets free, and inside a symbol it
is 1, so neither counts.

* The enabled resources run in descending order of their ordering RSRP, and ties go to the lower index.
* The ordering RSRP of a resource is the RSRP it reported in the latest measured symbol under the active
  configuration. It is left unchanged when the resource is skipped, and every copy of a configuration sets it to
  0, so the first symbol after a commit runs in index order.
* A resource with start + M > T is skipped. It gets no passes, no subtraction and no profile write, and its
  report carries the range flag with RSRP, peak, kept bits and saturation all 0. ERRORS[3] is set.
* A measured resource makes its P passes, reading x from the residual set, then its subtract pass.
* A symbol with no enabled resource is still measured. It gives no reports and is counted.

The symbol count (``SYMBOLS``) increments when a measured symbol's processing completes, after its last
write-back. The symbol tag of a report is this count at the start of the symbol, mod 2^16, so the first measured
symbol after ``rst_n`` has tag 0.

Report word
~~~~~~~~~~~

One report per enabled resource per measured symbol, in processing order:

=========  =====================================================================
bits       field
=========  =====================================================================
[31:0]     RSRP
[36:32]    peak tap j*
[37]       j* - 1 kept
[38]       j* + 1 kept
[39]       range error (resource skipped)
[40]       saturation in this resource
[43:41]    resource index r
[47:44]    configuration tag
[63:48]    symbol tag
=========  =====================================================================

Profile entries
~~~~~~~~~~~~~~~

The profile SRAM holds 128 entries of 64 bits. Each measured resource writes its 24 tap entries as its passes
end and its summary entry after its subtract pass. A skipped resource writes nothing.

===============  ==========================================================================
entry            contents
===============  ==========================================================================
24 r + j         [63:56] symbol tag [7:0], [55:28] aq_j, [27:0] ai_j (r = 0 to 4, j = 0 to 23)
120 + r          [63:56] symbol tag [7:0], [55:48] C8, [47:0] E
125 to 127       unused
===============  ==========================================================================

Every entry carries the low 8 bits of the symbol tag of the symbol that wrote it, beside its sums. A read of an
entry's low word latches the whole entry, so the two halves always come from one write.

Engine writes pass through one register before the macro and always have priority. A profile read from the
``hclk`` side waits for a cycle without an engine write, then takes about 3 ``clk`` cycles (address register, macro
read, holding register) before the acknowledge rises. The ``hclk`` side loads the entry into its own holding
register when it sees the acknowledge, and PROFILE_LO and PROFILE_HI read that register. It clears on
``hresetn`` and keeps its value through ``rst_n``.

Configuration and commit
------------------------

The pending configuration lives on the ``hclk`` side and is written through the RES_CFG registers. A write to
COMMIT raises the commit request, and the commit is outstanding (as seen from ``hclk``) from that write's data
phase until the synchronized acknowledge has fallen again. While it is outstanding the pending registers are
frozen, and writes to RES_CFG and COMMIT get an ERROR response and change nothing. A second COMMIT write therefore
neither toggles the request nor queues a second commit.

The ``clk`` side synchronizes the request, computes the constants, checks the commit rule and, at an engine
boundary, copies the pending set and constants to the active configuration. For every enabled resource the rule
is:

* 36 <= M <= 816 and M mod 12 = 0
* start + M <= 816
* u <= 29 and n_cs <= 11

A commit that fails the rule is rejected. The active configuration is left as it was, ERRORS[2] is set and the
handshake completes. A commit with no enabled resource is legal. The engine boundary is the idle engine, or the
time between a symbol's last write-back and the next symbol's first read. The copy increments the 4-bit
configuration tag (0 after ``rst_n``, so the first copy gives 1) and sets every ordering RSRP to 0. A copied
configuration takes effect for the first symbol whose processing starts after the copy, and a symbol already
buffered is measured with the configuration active when its processing starts.

The ``clk`` side computes the constants serially, one resource after another, with a 16-step restoring division
of 2A by 31, and checks the rule as it goes. This takes about 120 ``clk`` cycles after the request arrives. A
commit that passes then waits for an engine boundary. A rejected commit is answered at once, without waiting for a
boundary. A commit and a symbol whose processing is about to start may meet in either order (the order is free),
and the symbol's reports carry the tag of the configuration it was measured with.

Without an active configuration (none copied since ``rst_n``) ``tone_ready`` stays high and every tone is
discarded. A symbol is measured only if its ``tone_first`` transfers while a configuration is active, so a symbol
that began before the first copy is discarded whole, even if the copy falls in its middle. Measurement starts
with the first ``tone_first`` after the copy.

Resets
------

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Either may be asserted alone, and the two
may overlap in any way. Datapath flops have no reset. Control flops take a synchronous reset from their domain's
reset synchronizer, and only the reset synchronizers and the AHB front end have asynchronous-reset flops. With
``scan_mode`` high every synchronized reset is held inactive.

Compute reset alone
~~~~~~~~~~~~~~~~~~~

``rst_n`` asserts asynchronously and is released through a two-stage reset synchronizer. It resets:

* the ingress (both sets free, no symbol open) and the engine
* the report FIFO (empty)
* the active configuration (none active, tag 0, ordering RSRPs 0)
* the symbol count and the sticky ERRORS flags
* the ``clk`` side of every handshake

``tone_ready`` and ``rpt_valid`` are gated after their flops by the raw ``rst_n``, so no tone or report transfers
from the edge at which ``rst_n`` falls. The synchronized reset releases two or three ``clk`` edges after ``rst_n``
rises. ``tone_ready`` stays 0 through the synchronized reset and for one cycle after it, and ``rpt_valid`` stays 0
until the first new report. Buffered symbols and queued reports are lost, and the profile SRAM keeps its contents.

The ``hclk`` side sees the compute domain in reset through a two-flop synchronizer of the compute reset
synchronizer's output (STATUS[3]). It cancels an outstanding commit by dropping the request, and it answers COMMIT
writes, ERRORS writes and profile reads (PROFILE_LO and PROFILE_HI) with ERROR, including a profile read or ERRORS
write that is waiting when the reset is seen. The configuration tag and SYMBOLS read 0 meanwhile. Other registers
work as usual, and the pending configuration is kept. After the reset no configuration is active, so one COMMIT
write brings the kept pending set back.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` asserts asynchronously and is released synchronously to ``hclk``, as AHB-Lite requires of the fabric.
The AHB front end (address-phase register, ``ahb_hreadyout``, ``ahb_hresp``) takes it directly, so a transfer in
the first cycle after the release is captured. The rest of the ``hclk`` logic is released through a two-stage
reset synchronizer, and a transfer that reaches it while it is still in reset waits with ``ahb_hreadyout`` low and
then completes. During the reset ``ahb_hreadyout`` is forced to 1 and ``ahb_hresp`` to OKAY. The pending
configuration resets to 0 (every resource disabled), the commit, profile read and ERRORS clear requests drop, and
the profile holding register clears.

The ``clk`` side is told through a two-flop level synchronizer of the ``hclk`` reset synchronizer's output, which
asserts with ``hresetn`` and releases two ``hclk`` edges after it. The ``clk`` side cancels a commit, a profile
read or an ERRORS clear that has not completed. The active configuration, the engine, both streams and the ERRORS
flags carry on.

The pending registers must not change while the ``clk`` side can still copy them. They are therefore held until
the reset has taken effect on the ``clk`` side. The ``clk`` side's copy of the fabric reset returns to ``hclk``
through a second synchronizer, and only then are the pending registers cleared. They clear at the ``hclk`` edge
after the returned copy is seen, about 5 ``hclk`` cycles after ``hresetn`` falls, which is inside the 8-cycle
minimum. A copy at any ``clk`` edge therefore takes either nothing (the commit was cancelled first) or the
complete frozen pending set, which is the committed configuration. After ``hresetn`` the active configuration is the old one or the committed one, never a mix and
never the reset values.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks run during a reset. The minimum covers the longest chain of synchronizers and handshakes that the
reset must clear while it is still asserted. For ``rst_n`` the ``hclk`` side must see the reset and drop its
commit or profile request, and the ``clk`` side, still in reset, must see that request low before it leaves
reset. For ``hresetn`` the ``clk`` side must see the reset and cancel, and the copy must return to ``hclk`` before
the pending registers clear. Each synchronizer takes two flops and up to one period of phase, and acting on a
synchronized signal takes one more edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - ``rst_n``
     - ``hresetn``
   * - the other domain sees the reset
     - 3 x 2.5 = 7.5 ns
     - 3 x 1.017 = 3.1 ns
   * - the other domain answers
     - 2.5 ns (the request drops at the next ``hclk`` edge)
     - 0 (the synchronized copy is sent back as it is)
   * - the reset domain sees the answer
     - 3 x 1.017 = 3.1 ns
     - 3 x 2.5 = 7.5 ns
   * - the reset domain acts on it
     - 0 (the ``clk`` side is still in reset)
     - 2.5 ns (the pending registers clear at the next ``hclk`` edge)
   * - needed
     - 13.1 ns, 13 ``clk`` cycles
     - 13.1 ns, 5.2 ``hclk`` cycles
   * - specified minimum
     - 32 ``clk`` cycles (32.6 ns)
     - 8 ``hclk`` cycles (20 ns)

In parallel with this chain the domain's own control flops reset and its clock gates open within two edges of its
clock. The pipelines add nothing, because their valid bits are control flops that clear at the first edge at which
their clock gate is open and their data flops are not read afterwards. A synchronized reset of three edges or
more clears them, and ``rst_n`` held over one edge already gives three. A pulse between two edges gives only two,
which can leave the despread's valid bit set behind its closed gate, so ``rst_n`` must be free of glitches. ``rst_n`` thus has 2.5 times the need and ``hresetn`` 6.9 ns to spare.
Each synchronized reset also releases two edges after its port, which adds two cycles of margin to both. In mode
shift both clocks run at 100 MHz and the chain takes at most seven periods, which both minimums cover.

Numerical behaviour
-------------------

We ran the reference model's self-test in Verilator and in the simulator. The input is the exact TS 38.211
sequence in floating point, times one path of amplitude 4,000 LSB, rounded to 16 bits. The depth is the residual
power after the subtract pass over the input power on the resource's tones.

======  =========================  =========  ==========  ===============
M       path delay                 kept taps  depth (dB)  RSRP error (dB)
======  =========================  =========  ==========  ===============
816     on tap 5                   1          -41.7       -0.03
408     on tap 5                   3          -41.8       -0.03
36      on tap 5                   1          -41.9       -0.03
816     tap 5 + 0.5                2          -11.5       -0.35
408     tap 5 + 0.5                3          -33.5       -0.04
36      tap 5 + 0.5                1          -29.7       -0.04
816     tap 5 + 0.25               2          -14.2       -0.20
408     tap 5 + 0.25               3          -36.6       -0.03
36      tap 5 + 0.25               1          -34.8       -0.04
408     tap 20, offset 1010        3          -41.6       -0.03
======  =========================  =========  ==========  ===============

On the tap grid the depth of about -42 dB is set by the 10-bit sequence and twiddles. Off the grid the depth is
the least-squares limit of the kept taps (a floating-point fit of the same taps gives -11.5 dB and -14.2 dB at
M = 816). At M = 816 a path between two taps is therefore only partly removed, because the third tap is rarely
kept there. Two adjacent paths (taps 9 and 10, the second 4.4 dB weaker) cancel to -41.7 dB at M = 816 and 408.

For comparison, scaling three kept taps by 1/M alone leaves -10.4 dB at M = 816, +1.5 dB at 408 and +6.0 dB at 36
with a path on the grid, and the sum of their powers reads the RSRP 0.47, 3.33 and 4.76 dB high. The measured
tap overlaps are 0.238, 0.759 and 0.998.

With two resources on the same tones, 26 dB apart and configured weakest first, the weak resource reads 6.0 dB
high in the first symbol after the commit (index order) and 0.15 dB low in the next (strongest first).
