Runs
====

Each run that decided something has a record in this folder. Timing is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, 5% derates and 30 ps of setup uncertainty, in functional mode with scan held off.
Hold is read at the same corner with 10 ps of uncertainty, and the fast corner's hold (FF, 0.77 V, 25 C) is
given in the records. Area is the utilization of the scan netlist with
taps and SRAMs over the L, as ``scripts/check_floorplan.tcl`` measures it. Overflow is the global placer's
density overflow up to the clock tree, and the global router's overflow after it. Routed runs are timed on
extracted parasitics with propagated clocks, and their hold is the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `synthesis_lanes <synthesis_lanes.rst>`_, 6, 8 and 12 lanes
     - synthesis
     - +2, +1, +5 (estimate)
     - 
     - 
     - 
     - 
     - 55,444, 61,413 and 73,310 cells
   * - `first_placement <first_placement.rst>`_, 156.6 by 162 um
     - detailed placement
     - -65.8
     - -290.8
     - +3.8
     - 0.10
     - not routed
     - 61.9%
   * - `first_placement <first_placement.rst>`_, ports buffered and repaired after stitching
     - detailed placement
     - -5.9
     - -5.9
     - +14.5
     - 0.10
     - not routed
     - 61.9%
   * - `first_placement <first_placement.rst>`_, 169.0 by 175.0 um
     - detailed placement
     - -12.4
     - -12.4
     - +9.9
     - 0.10
     - not routed
     - 53.1%
   * - `first_placement <first_placement.rst>`_, equivalence of the placed netlist
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - inconclusive: unmatched registers
   * - `placement_six_lanes <placement_six_lanes.rst>`_, 6 lanes, 163.1 by 169.0 um
     - detailed placement
     - -37.2
     - -70.7
     - +16.4
     - 0.10
     - not routed
     - 53.0%
   * - `placement_regions <placement_regions.rst>`_, 6 lanes, free placement of the same netlist
     - detailed placement
     - +13.1
     - 0
     - +13.8
     - 0.12
     - not routed
     - 53.5%
   * - `placement_regions <placement_regions.rst>`_, 6 lanes, every unit fenced in its region
     - detailed placement
     - +18.7
     - 0
     - +5.5
     - 0.11
     - not routed
     - 53.5%
   * - `equivalence <equivalence.rst>`_, 6 lanes, placed netlist against the RTL
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - equivalent, strict mode
   * - `placement_regions <placement_regions.rst>`_, commit 843f30a, CI run and make place
     - detailed placement
     - +18.7
     - 0
     - +5.5 (FF -15.0 on SRAM inputs)
     - 0.11
     - not routed
     - 53.5%
   * - `bench_mutants_coverage <bench_mutants_coverage.rst>`_, commit 67d7c91
     - bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 12 runs pass; mutants 28/30 and 18/20; second draw 13/20 in control, 4 of its 7 survivors proved
       equivalent
   * - `clock_tree <clock_tree.rst>`_, commit 843f30a placement with the clock-tree stage added
     - clock tree, repair at SS and FF
     - +23.6
     - 0
     - +4.7 (FF)
     - 
     - not routed
     - 53.5% before the tree
   * - `global_route_trial <global_route_trial.rst>`_, the clock-tree database routed globally
     - global route, no repair
     - +19.2
     - 0
     - -7.5 (FF, two scan-in heads)
     - 0
     - not routed in detail
     - 
   * - `first_route <first_route.rst>`_, commit ea5858a, make route
     - detailed route and repair on extracted wires
     - +21.6 (report stage), +36.3 (repair stage)
     - 0
     - +7.3 (FF)
     - 0
     - 72 router markers at the notch pins, none in sign-off; drc 5,541 markers before the grid change, 0 after
     - 45.5% of the core's bounding box
   * - `signoff_first <signoff_first.rst>`_, route of commit ea5858a, whole sign-off
     - sign-off
     - +47.7
     - 0
     - +7.0 (FF)
     - 0
     - FAIL: structure, crossings, IR (VDD 4.01%, VSS 3.22%), record
     - 
   * - `signoff_first <signoff_first.rst>`_, commit 054410c, make signoff
     - sign-off
     - +47.7
     - 0
     - +7.0 (FF)
     - 0
     - SIGNOFF PASS; IR 2.55% and 2.64%
     - 53.5% at first placement
   * - `handoff_views <handoff_views.rst>`_, commit e8c095c, make signoff
     - sign-off and hand-off views
     - +47.7
     - 0
     - +7.0 (FF)
     - 0
     - SIGNOFF PASS; models within 0.23 ps optimistic of flat timing
     - 
   * - `tone_pins <tone_pins.rst>`_, outline of commit d0c4605, make route
     - detailed route and repair on extracted wires
     - +41.9
     - 0
     - +5.9 (FF)
     - 0
     - 72 router markers, all where the tone pins touch the notch wall; sign-off routing 0
     - 
   * - `flow_timer <flow_timer.rst>`_, commit 072cf86, make route and sign-off's slack check
     - detailed route and repair on extracted wires
     - +53.8 (report), +53.9 (sign-off)
     - 0
     - +6.6 (FF)
     - 
     - not run
     - 
   * - `outline_53 <outline_53.rst>`_, commits d0c4605 to 138865b, partial sign-off runs
     - sign-off slack, clocks, electrical, power and IR
     - +53.4 (sign-off)
     - 0
     - +6.6 (FF)
     - 1,311 first routes, 0 final
     - not run
     - 53.0% at first placement
   * - `closure <closure.rst>`_, clean clone of commit e71ff19, make signoff RECORD=1
     - sign-off, own checks and hand-off views
     - +53.4
     - 0
     - +6.6 (FF)
     - 0
     - SIGNOFF PASS; drc 0 on 62 windows, lvs clean
     - 53.0% at first placement
   * - `release_1_0 <release_1_0.rst>`_, clean clone of commit 68b04ea, make signoff RELEASE=1
     - release sign-off, own checks and hand-off views
     - +53.4
     - 0
     - +6.6 (FF)
     - 0
     - SIGNOFF PASS under the release bars; drc 0 on 62 windows, lvs clean
     - 53.0% at first placement
   * - `clock_slew <clock_slew.rst>`_, commit 838ba64, make route, make check-clock-slew and partial sign-off
     - detailed route and repair on extracted wires, sign-off timing, layout and logic checks
     - +46.0 (sign-off)
     - 0
     - +6.8 (FF)
     - 0
     - not run; every clock network pin within 60 ps at SS, TT and FF
     - 53.0% at first placement
   * - `mutant_proofs_third <mutant_proofs_third.rst>`_, commit 8f972ca, strengthened proofs
     - the second draw's three undecided survivors
     - 
     - 
     - 
     - 
     - 
     - proved, two for resets of the specified length
   * - `default_survivors <default_survivors.rst>`_, commits c2b31b1 onwards, sign-off bench and mutants, proofs
     - the default draw's four survivors
     - 
     - 
     - 
     - 
     - 
     - one answered by a test and a bound, three proved
   * - `drc_coverage <drc_coverage.rst>`_, release 1.1, 1.2, 1.3 and 1.4 GDS, seeded drc draws
     - sign-off drc
     - 
     - 
     - 
     - 
     - 0 on 44 seeded draws (1.1), on 41 (1.2), on 41 (1.3) and on 44 (1.4); all 258 windows of the L covered on
       each GDS
     - 
   * - `release_1_1 <release_1_1.rst>`_, clean clones of commits 3ae2593 (RECORD=1) and 72585f7 (RELEASE=1)
     - release sign-off, own checks and hand-off views
     - +46.0
     - 0
     - +6.8 (FF)
     - 0
     - SIGNOFF PASS under the release bars; drc 0 on 62 windows, lvs clean
     - 53.0% at first placement
   * - `release_1_2 <release_1_2.rst>`_, clean clones of commits b6e9661 (RECORD=1) and 16d3d6b (RELEASE=1)
     - release sign-off with 858 spare cells, own checks, hand-off views, rebuild against the release hashes
     - +44.6
     - 0
     - +7.4 (FF)
     - 0
     - SIGNOFF PASS under the release bars; drc 0 on 62 windows, lvs clean
     - 53.0% at first placement, before the spares
   * - `eco_change <eco_change.rst>`_, working build, make eco and sign-off ``--only`` runs
     - release 1.3's change in metal on the release 1.2 DEF: held wiring, a hold delay, the ID bit 24 read
     - +44.6
     - 0
     - +7.4 (FF)
     - 0
     - frozen, routing and lvs pass; 72 router markers at the tone pins, as in release 1.2
     - unchanged; 24 spares used, 57 nets rerouted
   * - `release_1_3 <release_1_3.rst>`_, clean clones of commits c8754e6 (RECORD=1) and b68bf51 (RELEASE=1)
     - release sign-off of release 1.2 rebuilt and of the changed layout, own checks, views, mask comparison
     - +44.6
     - 0
     - +7.4 (FF)
     - 0
     - SIGNOFF PASS at both levels; drc 0 on 62 windows, lvs clean
     - unchanged; 0 cells added, removed, resized or moved
   * - `release_1_4 <release_1_4.rst>`_, working build, first layout of the mended RTL
     - every stage from the RTL, sign-off and own checks; the abstract compared with release 1.3's
     - +41.0
     - 0
     - +6.7 (FF)
     - 0
     - sign-off passes but the record (wire and excepted endpoints moved by more than 2%); 162 pin blocks of
       the abstract differ from release 1.3's
     - 53.03% at first placement
   * - `release_1_4 <release_1_4.rst>`_, clean clone of commit 39cf73c (RECORD=1), pins of release 1.2
     - record sign-off, own checks, views
     - +57.0
     - 0
     - +5.7 (FF)
     - 0
     - SIGNOFF PASS; the spare check fails the reach bound (48.7 um, 116 logic cells over 45 um)
     - 53.03% at first placement
   * - `release_1_4 <release_1_4.rst>`_, clean clones of commits c7deeb0 (RECORD=1) and c8c446f (RELEASE=1)
     - release sign-off with the anchors held to the reach, own checks, hand-off views
     - +28.4
     - 0
     - +7.0 (FF)
     - 0
     - SIGNOFF PASS under the release bars; drc 0 on 62 windows, lvs clean; spare reach 38.5 um
     - 53.03% at first placement, before the spares
   * - `bench_cases <bench_cases.rst>`_, commits 6935c2c and cb54428, make check-bench-bad and sign-off bench checks
     - bench on patched RTL and bench copies, widened pipelined COMMIT and reset-read tests, held tones that
       transfer
     - 
     - 
     - 
     - 
     - 
     - four bad copies fail the named checks; bench 16/16, coverage 3/3, mutants unchanged
   * - `second_draw_all <second_draw_all.rst>`_, commit 85ad987, tests/formal/prove_mutant.sh
     - the second mutant draw's three survivors over all modules, RTL of release 1.4
     - 
     - 
     - 
     - 
     - 
     - 17 and 28 proved equal at the ports, 26 proved equal while rpt_valid is 1; every bad input differs
   * - `short_reset <short_reset.rst>`_, commit 7ef0bba, make short-reset
     - compute resets of 0 to 34 edges during a measurement, RTL
     - 
     - 
     - 
     - 
     - 
     - 32 to 34 edges match at the ports; a pulse spanning no edge differs at 10 of 508 offsets
   * - `top_access <top_access.rst>`_, working build, make check-top-access
     - trial tops with a cell at every signal pin of the release 1.2 abstract: one copy in each of R0, MY, MX and
       R180, and four copies around a shared pocket
     - 
     - 
     - 
     - 0
     - 0 router violations in all five tops; every net connected, every pin on the top's tracks, no shorts;
       abutted east copies miss the M5 tracks by 0.012 um; a covered pin, an unrouted net and a mis-oriented
       copy fail
     - 
