Integration notes for cli_rsrp
==============================

``cli_rsrp`` is a flat hard macro on ASAP7 with one compute clock at 983.04 MHz, one AHB-Lite fabric clock at
400 MHz and nine SRAMs. The modem places four copies, one per receive antenna, each with its downlink FFT output
buffer in the notch of the copy's L. These notes give what chip integration needs from the block. The ports and
registers are described in the interface description (CLI SRS-RSRP engine interface), and the function in the
engine specification (CLI SRS-RSRP engine specification).

Figures are from the release 1.4 sign-off run of the final layout (run ``release_1_4``), whose record run on a
clean clone gave the same figures, unless a line names another run. Every figure that involves the SRAMs (their
timing, power and the IR drop) rests on the
abstract SRAM views, which have typical timing only and no power of their own, and is an estimate.

Views
-----

``make views`` builds the hand-off views into ``build/views/`` from the routed database, and ``make
check-views`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cli_rsrp.gds``
     - layout, in ``build/final/``, with the SRAMs as empty cells that the top's GDS merge fills
   * - ``cli_rsrp.lef``
     - abstract of the L (see below)
   * - ``cli_rsrp_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models in functional mode, one corner each, each written in a session of its own
   * - ``cli_rsrp_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted parasitics of the final layout at each corner, for flat timing of the top
   * - ``cli_rsrp.v``
     - final netlist without fill, decap and tap cells
   * - ``cli_rsrp.sdc``, ``cli_rsrp_shift.sdc``
     - the block's constraints in functional and shift mode
   * - ``cli_rsrp_top.sdc``
     - the reset bounds and the models' derate, which the top reads beside each model (see Resets)

The models are written without the inputs' driving cell, so that the top's own drivers are counted once. Their
setup, hold and recovery values include the block's 5% on-chip variation, but their delay arcs do not, so the
top must derate them: ``set_timing_derate -late 1.05`` and ``-early 0.95`` on the cell delays of every copy, at
every corner, as the block was signed off. ``cli_rsrp_top.sdc`` does this. ``make check-views`` holds each model,
read with that file, to flat timing of the final netlist on the same SPEF, and fails on each of eight damaged
views (run ``handoff_views``).

Outline and placement
---------------------

The outline is an L. The north-east corner, 40% of the width by 45% of the height, is the notch.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bounding box
     - 163.566 x 170.100 um (3,029 sites of 0.054 um by 630 rows of 0.27 um), 27,823 um2
   * - die polygon
     - (0, 0), (163.566, 0), (163.566, 93.69), (98.118, 93.69), (98.118, 170.1), (0, 170.1)
   * - notch
     - 65.448 x 76.41 um, from (98.118, 93.69) to (163.566, 170.1)
   * - block area
     - 22,822 um2 of L

The abstract's SIZE is the bounding box, because LEF has no other outline. On every layer that it obstructs (M1
to M9, the implants, wells, gate, active and pad layers), the obstructions cover the L alone, as the two
rectangles (0, 0) to (163.566, 93.69) and (0, 93.69) to (98.118, 170.1), and leave the notch free. Around each
pin they leave the pin's layer and the layer above it clear by that layer's pitch or widest spacing rule,
whichever is larger (0.072 um on M4 to M7, 1 um on M8 and M9), so that the top's router can reach the pin. A
router that took a pin under an obstruction found no access point for it in a trial top (run ``handoff_views``).
In later trial tops, with one cell at each of the 226 signal pins, every pin was reached on its own layer
from outside the L, with no violation, for one copy in each of the four orientations below and for four
copies around one pocket (run ``top_access``). In that trial a pin covered by an added M4
obstruction was still routed, onto the obstruction, and the router reported no violation, so a top that
edits or replaces the abstract must check its pin clearances by other means than the router's report.

The kit's technology LEF has no OVERLAP layer, so the top cannot tell its placer that the notch is free by the
usual means. In the trial top, the placement check flagged the buffers in the notch as overlapping the block.
The top must therefore:

- place the notch's occupant by hand as FIXED, and accept or waive that overlap
- cut its rows only under the L
- reach the tone pins from the notch on M4
- land its supply grid on the M9 straps, with the pad layer left open above them

The router then uses the notch on every layer.

Four copies can share one pocket for their FFT buffers when they are placed 2 by 2 with their notches facing the
centre:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - copy
     - orientation
     - notch
   * - south-west
     - R0 (N)
     - north-east corner, facing the centre
   * - south-east
     - MY (FN)
     - north-west corner
   * - north-west
     - MX (FS)
     - south-east corner
   * - north-east
     - R180 (S)
     - south-west corner

The north copies abut the south ones. The east copies must stand off the west ones by 0.012 um plus a multiple
of 0.048 um, so that their pins meet the same M5 tracks, and by at least 3 um, the technology LEF's Pad spacing
between the two copies' obstructions. The smallest such gap is 3.036 um, and the four notches then form one
pocket of 133.932 x 152.82 um at the centre, with each copy's tone pins facing into it. Abutted in x, the east
copies' M5 pins miss the tracks by 0.012 um: in a trial top the router found no access point for 28 of them on
each east copy, and a gap of 0.012 um left 20 spacing violations between the copies' obstructions (run
``top_access``). Only these four orientations keep the pins on their preferred layers: a turn of 90 degrees
would put the M4 pins on a horizontal edge. The abstract states no ``SYMMETRY``. The trial tops placed the
mirrored copies as FIXED, which the router accepted; a placer or placement check that holds a macro to its LEF
symmetry was not tried, and may need ``SYMMETRY X Y`` added in the top's copy of the abstract.

The signal pins sit on the M4 and M5 track grid counted from the block's origin, with centres at 0.012 um plus
a multiple of 0.048 um. A mirrored copy carries that grid mirrored, so its pins fall at 0.018 um (MY, in x) or
0.024 um (MX, in y) plus a multiple of 0.048 um from its own origin. The top must place each copy at an origin
that brings its pins onto the top's tracks. In the trial tops, an origin on a 10.8 um grid, a multiple of the
track pitch and of the site and row grid, served for R0, and the mirrored copies took that grid less the
difference from 0.012 um: MY at (10.794, 10.8) um, MX at (10.8, 10.788) um and R180, both together, at (10.794,
10.788) um. An MY or MX copy at the R0 origin left the router without an access point for 28 or 49 pins (run
``top_access``).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - interface
     - side and layer
     - pins
   * - tone stream (``clk``)
     - notch wall facing east, M4
     - ``tone_valid``, ``tone_first``, ``tone_last``, ``tone_data[31:0]``, ``tone_ready``, on every 24th M4
       track from y = 96.30 to 136.62 um, each 0.084 x 0.024 um and touching the wall
   * - report stream (``clk``)
     - west edge of the west arm, y = 94.8 to 107.8 um, M4
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
   * - AHB-Lite (``hclk``), ``hclk``, ``hresetn``
     - south edge, x = 4 to 45 um, under the bus strip, M5
     - ``ahb_*``
   * - ``clk``
     - south edge, x = 49.07 um, under the lane array, M5
     - ``clk``
   * - ``rst_n``, scan
     - south edge, x = 53 to 94 um, M5
     - ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - supplies
     - M9 straps
     - ``VDD``, ``VSS``

The tone pins end on the notch wall, where the FFT buffer joins them from the notch. The router marks each as a
short and an end-of-line spacing against the notch, which it counts as wide M4 metal (run ``tone_pins``). The
top's own M4 beside the wall must keep the technology LEF's end-of-line spacing (0.024 um) from the pin ends
that it does not join. Every output is driven from a register through one gate and one buffer, and every input
meets a buffer first.

Power
-----

The supply pins are the M9 straps, 1.6 um wide every 10.8 um, VDD and VSS alternating, vertical over the whole
height of each arm. The block has its own M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh. The static
IR drop was computed with the block fed where the modem's grid lands on the M9 straps: upper straps crossing the
block at right angles every 25 um, VDD and VSS alternating, so each rail lands every 50 um, the first VDD row
25 um and the first VSS row 50 um above the block's lower edge (39 VDD and 33 VSS points, listed in the sign-off
configuration's feed points). A denser grid or a pad over the straps can only lower the drop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - VDD
     - VSS
   * - block's own drop from the landings, limit 3%
     - 2.66% (18.6 mV)
     - 2.55% (17.8 mV)
   * - left for the modem's grid down to the landings
     - 0.34% (2.4 mV)
     - 0.45% (3.2 mV)

The drops of the two levels add, so the modem's grid must deliver each landing within the remainder. That is
tight: each SRAM is counted at its Liberty's power plus the 1.5 mW budget (about 4.3 mW an SRAM), so the block's
figure is an estimate on the high side. Power at TT on the sustained workload is 57.1 mW, 38.5 mW of it in the
SRAMs (estimate).

Clocks
------

``clk`` and ``hclk`` are asynchronous. Each has its own tree from its pin, and the SRAMs' clock pins hang on the
register tree. Port budgets are counted from the mean clock arrival at the registers, so the top must balance
its launch and capture clocks to that mean insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - period
     - SS
     - TT
     - FF
   * - ``clk``
     - 1017.25 ps
     - 245.1 ps
     - 181.5 ps
     - 145.6 ps
   * - ``hclk``
     - 2.5 ns
     - 122.2 ps
     - 89.0 ps
     - 69.9 ps

The budgets, of the period on each side of the pin: tone stream 360 ps, report stream 510 ps, AHB-Lite 1.1 ns of
2.5 ns, and scan 40% of the 10 ns shift period. Registers at the ports are within 6.1 ps of the mean arrival
at SS. Clock skew inside the block is 14.2 ps. Every pin of both clock networks, buffers, clock gates and SRAM
and register clock pins alike, stays within the 60 ps clock-path transition limit of the constraints at SS, TT
and FF: the worst is 49.2 ps at SS, and the worst register clock pin 32.2 ps at TT and 44.6 ps at SS. The top's own tree up to the clock pins should keep to the same limit.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - minimum length
     - release
   * - ``rst_n``
     - 32 ``clk`` cycles
     - asynchronous assertion, released inside through a two-stage synchronizer
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - asynchronous assertion, release synchronous to ``hclk`` as AHB-Lite requires
   
Both clocks must run during either reset. The two resets may be asserted alone or together, and released in
either order: the engine specification's section on resets gives what each clears. The block assumes that each
reset reaches every register and output gate that it drives within 1 ns of its source, and cuts hold on both.

``rst_n`` must be free of glitches. An RTL sweep found no effect at the ports for any ``rst_n`` held over one
``clk`` edge or more, but a pulse between two edges gives a synchronized reset of two edges, which can leave the
despread holding a tone behind its closed clock gate. The next report is then wrong, and a profile read before
the next commit holds ``ahb_hreadyout`` low until a further compute reset (run ``short_reset``).

In the timing models ``rst_n`` and ``hresetn`` are asynchronous pins with a recovery arc against ``clk`` and
``hclk``. The arc holds the delay from the pin to the block's furthest reset endpoint plus that endpoint's
recovery time, tabled over the pin's input transition. At a sharp input edge it is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - ``rst_n``, rise / fall (ps)
     - ``hresetn``, rise / fall (ps)
   * - SS
     - 170.0 / 159.5
     - 58.8 / 52.4
   * - TT
     - 118.3 / 115.1
     - 41.9 / 38.4
   * - FF
     - 89.2 / 89.1
     - 32.9 / 30.8

``cli_rsrp_top.sdc``, read by the top beside the models, bounds the delay to both reset pins of every copy to
1 ns with ``set_max_delay -ignore_clock_latency``, which replaces the recovery check there, and cuts hold through
them. At the top the bound therefore covers the top's own reset wiring plus the arc. No removal is required. The
same file derates the models' cell delays by 5%. The view check holds every reset bound of the models, at each
corner, to flat timing of the final netlist within 0.08 ps.

Scan
----

Sixteen chains, stitched by location: chains 0 to 14 shift on ``clk`` (561 or 562 flops each) and chain 15 on
``hclk`` (372 flops), 8,797 scan flops in all. The chain outputs invert (ASAP7 scan flops have only QN). The 27
flops outside the chains are the reset synchronizers and the AHB front end's flops with asynchronous reset. The
88 spare flops (see below) stay outside the chains while unused.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - setting
   * - ``scan_mode``
     - 0 in function; 1 in test, which holds both synchronized resets inactive
   * - ``scan_en``
     - 1 to shift; also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - one pair a chain, index = chain

Shift runs at 100 MHz on both clocks. The chains need no lockup latch, because each has one clock.

Spare cells and metal-only changes
----------------------------------

From release 1.2 the block carries 858 spare cells in 22 clusters of 39, for a fix made in the metal layers
alone. The engine specification (section Spare cells) gives their kinds and why. Each cluster has four
``SDFHx1`` flops, eight inverters and buffers, fourteen two-input gates (``NAND2x1``, ``NOR2x1``, ``XOR2x1``,
``XNOR2x1``), eight ``AOI22x1``, ``AO22x1`` and ``OAI22x1``, four ``TIELOx1`` and one ``TIEHIx1``, all LVT. The
clusters sit among the units that they serve:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - clusters
     - where
   * - ``lanes0`` to ``lanes3``
     - among the correlator lanes, south-west of the hub
   * - ``seq0``, ``hub0``
     - the hub at the notch's inner corner
   * - ``regen0`` to ``regen2``
     - the south arm below residual set 1
   * - ``bus0`` to ``bus2``
     - the AHB-Lite and configuration strip along the south edge (``bus0`` has three ``hclk`` flops, ``bus1`` one)
   * - ``peak0`` to ``peak2``, ``fifo0``, ``profile0``
     - the west arm beside the report pins (``profile0`` has one ``hclk`` flop)
   * - ``residual0`` to ``residual3``
     - the pin channels of the residual SRAM pairs, two in each row
   * - ``ingress0``
     - the strip between residual set 0 and the tone pins

``doc/spare_cells.tsv`` lists every spare with its kind, cell, lower-left corner in um, orientation, cluster,
clock and the tie net of each input. Every logic cell has a spare of each kind within 45 um, and every register a
spare flop of its own clock within 45 um, measured between cell centres along the axes on the final layout
(``make check-spares``). The hand-off netlist keeps the spares, with their outputs unconnected, and their inputs
on ``TIELOx1`` cells of their cluster (nets ``spare_<cluster>_low<n>``). The spare flops' clock pins are sinks of
the ``clk`` and ``hclk`` trees, ahead of every clock gate, so a spare flop is clocked and timed already.

A metal-only change starts from the released routed DEF, which ships compressed with the views
(``cli_rsrp_routed.def.gz``). Its SHA-256 and the GDS's are in the README and in ``runs/``. ``make
check-release`` compares a rebuild of the release commit with them, and a change must not start from a rebuild
that fails it. A change:

- takes spares of its clusters by name, disconnects each used input from its tie net and connects it to the
  patch's nets, and leaves unused spares as they are
- connects a used spare's output to the load that it drives in the fix
- joins a used spare flop to a chain of its own clock next to the nearest stage, so that full scan holds: ``SE``
  on the scan enable net of that stage, ``SI`` on the net that fed the next stage's ``SI``, and the next stage's
  ``SI`` on the spare's ``QN``; the chain then inverts once more and grows by one flop
- reroutes only the nets that it touched, and is signed off again with the spare list updated for the cells taken

Release 1.4
-----------

Release 1.4 is a new layout of the whole block, built from the RTL with the frozen outline, pins, floorplan,
grid and constraints. Software sees release 1.3's function, with two faults of the AHB-Lite side mended:

- ERRORS[5] (ingress held) is set when a ``tone_first`` waits for a free residual set, and cleared by writing 1
  to it, like bits 0 to 4. ID[31:24] reads 0x02, as in release 1.3, so the ID does not tell the two apart.
- A RES_CFG or COMMIT write issued back to back behind a COMMIT write gets ERROR and changes nothing. In release
  1.3 and earlier it completed with OKAY and could reach the pending registers while the commit copied them.
- STATUS[7:4] and SYMBOLS read 0 in every cycle in which STATUS[3] reads 1. In release 1.3 and earlier the first
  such cycle could show the tag and count from before the compute reset.

The pins, their shapes and order, the outline, the clocks, the budgets and the scan ports are those of release
1.3. Every mask is new, base layers included, so a wafer held before metal for release 1.3 cannot take release
1.4. All 858 spares are unused again, at the places that ``doc/spare_cells.tsv`` gives for this layout, and a
metal-only change of release 1.4 starts from its routed DEF, which ships with the views
(``cli_rsrp_routed.def.gz``), as release 1.3's started from release 1.2's.

What was not checked
--------------------

- The SRAMs are abstract views: their timing (typical only, with a 10% derate), power and layout are stand-ins,
  and the GDS carries them as empty cells.
- The FFT buffer in the notch was not placed or routed at the top, and the notes above are otherwise derived
  from the block's views. Trial tops with a cell at every signal pin routed without violations for one copy
  in each of R0, MY, MX and R180 and for four copies around one pocket; supply landing, timing and a
  congested top were not tried there (run ``top_access``).
- The static drop assumes the landings described; the modem's own grid drop was not computed.
- drc ran on sampled windows of each release GDS: on the GDS of releases 1.2 and 1.3, 41 passing seeded draws,
  and on release 1.4's 44, cover all 258 windows of about 10 um that hold part of the L (run ``drc_coverage``). The deck judges
  the rules that stock blocks keep; lvs ran on the whole block.
