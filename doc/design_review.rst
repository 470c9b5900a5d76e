Design review
=============

The architecture was examined against the requirements before design work, by working concrete cases through
it. Each fault below was shown with a failing case, and the architecture was fixed. R16 to R20 came from a second
pass over the fixed architecture. The last column names the testbench run (``+test=NAME``) or the flow run that
covers the fault.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A path on tap 5 at M = 816, with the kept taps scaled by 1/M, rebuilds taps of 1, 0.24 and 0.24 and leaves
       -10.4 dB. At M = 36 the residual is 6 dB stronger than the input, and RSRP as the kept taps' power sum
       reads up to 4.8 dB high.
     - serious
     - Kept taps weighted by the inverse of their overlap matrix, from a table by M and kept pattern. Adjacent
       taps kept only from M = 408 and above a quarter of the peak power. RSRP is the regenerated power.
     - cancel, and the model self-test (-41.7 dB on the grid at M = 36, 408 and 816)
   * - R2
     - With A active and B committed, resource 0 of B (M = 408, N_ZC = 401) ran with constants precomputed for A
       (N_ZC = 811).
     - serious
     - Constants of all five resources computed from the frozen pending set while the commit is outstanding and
       copied with it.
     - commit_traffic
   * - R3
     - R0 at -95 dBm configured ahead of R1 at -75 dBm reads -6.4 to +3.6 dB off, because R1 leaks into its peak.
     - serious
     - Resources run strongest first by the previous symbol's RSRP, in index order after a commit.
     - order
   * - R4
     - A write to COMMIT in the first cycle after ``hresetn`` is sampled while the address register is still in
       reset and completes OKAY with no effect.
     - serious
     - The AHB front end takes ``hresetn`` directly. A transfer reaching logic still in reset waits.
     - first_access
   * - R5
     - Start 700 with M = 408 reads tones 816 to 1023, never written, and the subtract pass wraps onto tones 0 to 83.
     - serious
     - Commit rule start + M <= 816. A resource past the received tone count is skipped with a range flag.
     - errors
   * - R6
     - ``rst_n`` falls 200 ps after an edge, and ``tone_ready`` from a synchronously reset flop still takes a tone
       at the next edge. ``rpt_valid`` has the same gap.
     - serious
     - Both gated after their flops by the raw ``rst_n``. ``ahb_hreadyout`` forced 1 and ``ahb_hresp`` OKAY during
       ``hresetn``.
     - reset_compute, reset_fabric
   * - R7
     - The ingress clock gate is closed while the stream idles, so ``rst_n`` reaches no ingress flop and a set
       stays marked full.
     - serious
     - Every clock gate opens while its domain is in reset.
     - reset_compute, reset_fabric, reset_both
   * - R8
     - ``hresetn`` 900 ps before the copy edge resets the pending registers 300 ps before it, and the copy takes
       reset values or a mix.
     - serious
     - The reset copy into ``clk`` cancels the commit, and the pending registers clear only after that copy has
       returned. Ranges checked again at the copy.
     - reset_fabric
   * - R9
     - (7,000 + 3,170) / 0.53 = 19,050 um2 ignores the scan swap, which adds 11 to 13% of cell area, so the first
       placement would stand at 57 to 58%.
     - serious
     - 53% taken on the scan netlist at the first placement.
     - first placement utilization
   * - R10
     - The quadrant south-west of the inner corner held about 42,400 cells, 81% before scan and 91% after.
     - serious
     - Regeneration under set 1, peak, profile and report logic in the west arm, every region at most about 65%.
     - region density table
   * - R11
     - With offset 95 and a path at 100, one reading of the architecture finds tap 5 and the other a sidelobe
       47 dB down.
     - minor
     - Tap j lies at (offset + j) mod 1024, for the lanes and the regeneration alike.
     - cancel (offset 1010), random
   * - R12
     - A 64-bit tap read as two words takes its halves from two symbols.
     - minor
     - The low-word read latches the whole entry. Each entry carries its symbol count.
     - profile
   * - R13
     - With set 0 against the notch wall, the tone pins nearest the corner face the back of a macro with no rows
       beside them.
     - minor
     - Set 0 stands 12 um off the wall, and the strip holds the ingress.
     - floorplan check
   * - R14
     - Regeneration (three twiddles, four complex multiplies) was given 5,500 cells and despread 1,500.
     - minor
     - Estimates raised to 10,000 and 1,800 (54,000 at L = 8). Every budget is written for any L.
     - synthesis cell count for each L
   * - R15
     - The natural subtract pipeline has a write-back lag of exactly 4, where the write bank equals the read bank.
     - minor
     - Lag fixed at 5.
     - RTL assertions, every run
   * - R16
     - ``hresetn`` alone a few ps before the ``clk`` edge that copies pending to active tears the copy.
     - serious
     - Synchronized reset copy. The pending registers are held until the reset has taken effect on the ``clk``
       side. The round trip and the clearing edge take 13.1 ns (about 5 ``hclk`` cycles), inside the 8-cycle
       minimum.
     - reset_fabric, reset_both
   * - R17
     - Before the first commit the architecture gave no rule for tones, and a symbol across the first copy would be
       measured from its middle.
     - minor
     - Without an active configuration ``tone_ready`` stays 1 and whole symbols are discarded. Measurement starts at
       the first ``tone_first`` after the copy.
     - errors (symbols before and across the first copy)
   * - R18
     - A second COMMIT write while one is outstanding toggles the request and loses the handshake.
     - serious
     - ERROR, and the request is not toggled. The commit counts as outstanding from the COMMIT write's data
       phase, so a COMMIT or RES_CFG write issued back to back behind it is refused too.
     - errors; commit_traffic (a COMMIT and a RES_CFG0 write in the COMMIT write's data phase, and one IDLE
       cycle after it)
   * - R19
     - The order is undefined for a skipped resource and for equal RSRPs.
     - minor
     - Each resource's last measured RSRP under the active configuration, unchanged when skipped, 0 after a copy,
       ties by the lower index.
     - order, errors (symbols after a skipped resource)
   * - R20
     - Software cannot tell whether the 24 tap entries of a resource come from one symbol.
     - minor
     - Every entry carries the low 8 bits of the symbol count beside its two 28-bit sums. The counts tell two
       writes apart within the limit that the interface description gives (section Where requests meet).
     - profile
   * - R21
     - M8 straps over every fourth M6 strap, joined along the whole overlap by vias stacked through M7, leave
       horizontal M7 bars up to 160.9 um long and V6 cuts 34 nm apart: 13 M7.W.2 and 5,528 V6.S.1-2-3 markers.
     - serious
     - Vertical M7 straps of 0.544 um under the M9 straps join M6 and M8 only where they cross, with cut pitches
       of 0.34 by 0.08 um on V6 and 0.078 um on V7.
     - drc in the sign-off run (runs ``first_route``, ``signoff_first``)
   * - R22
     - With M8 and M9 every 21.6 um and the modem's grid landing every 50 um, the static drop is 4.0% on VDD at
       the profile SRAM and 3.2% on VSS, over the 3% limit.
     - serious
     - M8 and M9 every 10.8 um: 2.55% and 2.64%, and under 2.9% wherever the landing rows fall.
     - ir in the sign-off run (run ``signoff_first``)

   * - R23
     - The scan netlist filled 53.5% of the frozen L (163.08 x 169.02 um) at its first placement, against the
       starting utilization of 53%.
     - minor
     - The L resized once to 163.566 x 170.1 um, notch kept at 40% by 45%: 53.00%. The floorplan check holds
       the outline and 53% within 0.3 of a point.
     - floorplan check and its bad outline (run ``outline_53``)
   * - R24
     - The router's own extraction read 9.5% more wire capacitance than sign-off's on the same rules, so the
       routed repair aimed at a slack 8 to 26 ps short of the one signed off.
     - minor
     - The routed stages, their reports and the hand-off SPEF use OpenROAD's extraction with sign-off's via
       resistances, and the constraints are read again on the extracted wires.
     - flow report against sign-off's slack (run ``flow_timer``)
   * - R25
     - The abstract blocked every layer over the bounding box, notch included, so the FFT buffer could not be
       placed or routed in the notch, and obstructions over the pins left a trial top without pin access.
     - serious
     - Obstructions over the L only, cut back around each pin, and the M9 straps as supply pins.
     - view check with eight damaged views (run ``handoff_views``)
   * - R26
     - A timing repair rebuffered ``rst_n`` from its port, which then drove the reset synchronizers directly,
       without its port buffer.
     - minor
     - The nets between the ports and their buffers are held once buffered.
     - electrical in the sign-off run (run ``outline_53``)
   * - S1
     - A spare flop with its clock pin tied is an unclocked register to the timer, which the sign-off's
       constrained check does not pass, and the stitching stage stops on a flop clocked from neither clock.
     - serious
     - Each spare flop's clock pin is on its clock's port net before the tree is built, ahead of every clock gate,
       and the tree takes it as a sink.
     - the whole sign-off with the spares in, and the spare check's clock item (run ``release_1_2``)
   * - S2
     - Spares inserted straight after global placement come before scan stitching, which takes every scan flop
       into the chains by location, so the spare flops would be stitched and the chains lengthened.
     - serious
     - The spare stage runs after stitching and before detailed placement. The scan check, the floorplan check
       and the scan shift simulation know a spare flop by its prefix, an unread output and tied inputs.
     - the floorplan check and the scan shift simulation on a functional flop left outside every chain, and on
       one renamed to the prefix, which must fail
   * - S3
     - The router's repair steps size, remove and rebuild cells put in by hand unless ``dont_touch`` holds them,
       and repair runs in four later stages.
     - serious
     - Spares, their tie cells and tie nets are fixed and ``dont_touch``. The flops are released only for the
       trunk and the trees, which stop on a held sink, and held again before any sizing or repair.
     - the spare check on the final layout, which must fail on a removed spare, a connected output, a changed
       tie and a moved spare
   * - S4
     - A record run and a release run on the same commit compare the release against the previous release's
       record, whose cell area the spares move by more than the record's 2%.
     - minor
     - The record run is made on one commit, the record alone is committed, and the release run is made on that
       commit.
     - run ``release_1_2`` from two clean clones, with the same GDS
   * - S5
     - A metal-only change that starts from a rebuild depends on the router repeating itself exactly, and a
       frozen check against a drifted rebuild would pass while no longer matching the released masks.
     - serious
     - The released routed DEF ships with the hand-off views, and its SHA-256 and the GDS's stand in the
       README and in ``runs/release_1_2.sha256``. A change starts from that DEF, and ``make check-release``
       compares a rebuild with both hashes. The DEF is not committed, since routed databases stay out of the
       repository by the requirements.
     - ``make check-release`` on a rebuild of the release commit, and on the release 1.1 hashes, which must fail
       (run ``release_1_2``)
   * - E1
     - From the ingress to the ``clk`` spare flops of the bus strip is 107 to 169 um. An x1 output reaches the
       320 ps transition limit at SS at about 27 fF (154 um of wire), and no cell can be added.
     - serious
     - Every net of the change is held to the slew, capacitance and fanout limits at SS. The held-start event
       leaves the ingress through a spare BUFx2 and is repeated by a spare BUFx2 in the hub cluster, half way to
       the bus strip. The event's path is timed with the other new paths.
     - the changed layout's sign-off at SS, TT and FF, and ``make eco-report``, which gives each new net's
       transition (run ``release_1_3``, commit b68bf51)
   * - E2
     - The floorplan check and the scan shift simulation fail on any prefixed flop in a chain, and "a spare
       stitched into chain 15" is a bad input that must fail, which is exactly the 1.3 netlist.
     - serious
     - One committed list of used spares (``eco/spare_cells_used.tsv``: name, function, chain) is read by the spare
       check, the floorplan check and the shift simulation. A prefixed flop in a chain that is not on the list
       still fails.
     - the earlier bad inputs, and a list with a used spare left off, which must fail each check (run
       ``release_1_3``, commit b68bf51)
   * - E3
     - The sign-off's frozen clock tree item compares cells, places and sinks, and its layers item only the
       layers named, while an incremental route moves neighbours and clock trunks. A moved ``clk`` trunk would
       pass, on a layout with FF hold at +7.4 ps, port skew at 17.8 of 30 ps and clock slew at 50.4 of 60 ps.
     - serious
     - Every net that the change does not touch keeps its wiring on every layer. The change stage makes those
       nets special wiring, which the router leaves alone, routes only the changed nets and splices their
       wiring into the released DEF. The frozen table names every routing layer and via, and excepts only the
       changed nets, by name.
     - the changed layout's frozen check, and its clock slew, port-register skew and hold against release 1.2
       (run ``release_1_3``, commit b68bf51)
   * - E4
     - A spare scan flop has no reset, and the compute side's error flags reset synchronously. With ERRORS[5]
       set and ``rst_n`` held for 32 cycles, no event and no clear occur, so the flag would read 1 after the
       reset and fail equivalence on its next state.
     - serious
     - The reset of each patched register is built into its D from spare gates, as the RTL has it: the
       compute reset branch is one input of the held-start gate and of the flag's AO22.
     - the bench's revision 1.3 runs set ERRORS[5], assert ``rst_n`` alone and read the register in the first
       cycle after the reset, on the RTL and on the changed netlist (sign-off bench and gatesim), and the
       equivalence proofs (run ``release_1_3``, commit b68bf51)

R21 and R22 came from the first whole sign-off run on the routed layout, and the specification's floorplan
section was changed to match. R23 to R26 came from the closure and hand-off pass. S1 to S5 came from a
review of the spare-cell plan for release 1.2 against the flow, the project's checks and the sign-off command's
help, before the spare stage was written. E1 to E4 came from a review of the plan for the metal-only change of
release 1.3 against the RTL, the spare list, the layout, the project's checks and the sign-off command's help,
before the change stage was written. Release 1.4 builds that change from the RTL on a new layout, so E1 to E4
apply to the metal-only change of release 1.3 alone, whose stage and checks run at commit b68bf51.

RTL assertions, active in every run:

* the lane accumulator takes a tone and returns its clamped sum in one cycle
* the write-back of a residual tone follows its read by exactly 5 cycles, inside the 8-cycle bound
* no residual bank is accessed twice in one cycle (R15)

The model's self-test reproduces the R1 figures: tap overlaps of 0.238, 0.759 and 0.998, and with 1/M scaling a
residual of -10.4 dB at M = 816 and +6.0 dB at M = 36 and a power sum 4.76 dB high at M = 36.
