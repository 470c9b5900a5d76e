Compute resets shorter than the minimum
=======================================

The specification asks for ``rst_n`` low over at least 32 ``clk`` cycles (Specification, Resets, Minimum
lengths). The lemma model of the decision window showed that a compute reset of two edges can leave the
despread's output valid bit set behind its closed clock gate (Third attempt at the undecided mutant proofs, The
decision window), but no simulation of it was run. Here we ran one, on the frozen RTL, to see
whether such a reset, during a measurement, changes anything at the ports afterwards.

Method
------

``make short-reset`` runs the bench ``tests/short_reset/short_reset_tb.sv``, which reuses the testbench package
and the reference model, through ``scripts/short_reset.py``. Two resources are configured at L = 6: resource 1
(start 0, M = 36) and resource 3 (start 12, M = 48). After a commit they are measured in index order. The first
tone of each pass reaches the despread input at offsets 0, 36, 72 and 108 (resource 1) and 218, 266, 314 and 362
(resource 3). The offset counts ``clk`` cycles from the cycle in which the first measurement tone sits at the
despread input. A calibration symbol places that cycle at 10 cycles after the last tone on the stream.

Each point starts with a 40-cycle compute reset and a commit, and sends a 60-tone symbol. ``rst_n`` then falls
0.05 ns after the falling ``clk`` edge of the cycle at the offset and stays low over ``length`` rising edges.
Length 0 is a 0.3 ns pulse between two edges, which gives the two-edge synchronized reset of the lemma model.
``hresetn`` stays high. Three parts are then compared with the reference model of a cleanly reset block, whose
profile entries keep their contents:

- after the reset: no report comes, and STATUS, ERRORS and SYMBOLS read 0;
- measure: one COMMIT write, a fresh symbol, every report in order, STATUS, ERRORS, SYMBOLS and both words of
  all 125 profile entries;
- read: the same reset on a second symbol, then a read of PROFILE_LO of entry 0 (never written by this
  configuration) before any commit.

A data phase held for 2,000 ``hclk`` cycles counts as a difference at ``ahb_hreadyout``, and the bench then ends
it with a 40-cycle compute reset. The grid is every length from 0 to 34 and every offset from -8 (two cycles
after the last tone on the stream) to 499 (past the end of the symbol), 17,780 points. The target fails where a
point of length 32 or more differs or draws a simulator message, where a simulation fails or stops early, or
where a line does not parse or a point is missing. Shorter lengths are reported only. The target ran on commit
7ef0bba in the working build in 8 min 14 s on three cores, bad input included (three one-thread simulations, 97
million ``clk`` cycles). An earlier run of the same bench and script, before the Makefile's stamp change, gave the
same results in 6 min 19 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - length (edges)
     - points
     - port differences
     - points with an assertion message
   * - 0
     - 508
     - 10, at offsets 35, 71, 107, 143, 265, 313, 361, 409, 214 and 492
     - 92
   * - 1 to 4
     - 2,032
     - 0
     - 90, 88, 86 and 84
   * - 5 to 31
     - 13,716
     - 0
     - 0
   * - 32 to 34
     - 1,524
     - 0
     - 0

Only the 0.3 ns pulse shows at a port. At the eight offsets where the despread input held the last tone of a pass
(four of resource 1, four of resource 3), the first report after the new commit differs, and the profile read
before the commit hangs:

.. code-block:: text

   length 0 offset 71 input last left last after match measure differs [rpt_data cycle 143103 got 0000120f03bff612
     expected 0000120903bff612] read differs [ahb_hreadyout cycle 152212 got low for 2000 hclk cycles (read of 400)
     expected high]
   length 0 offset 214 input none left none after differs [rpt_data cycle 387582 got 00001200001858ef (the
     interrupted symbol's report) expected no report] measure match read match

.. list-table::
   :header-rows: 1

   * - offsets (length 0)
     - at the despread input
     - first difference
   * - 35, 71, 107, 143, 265, 313, 361, 409
     - the last tone of a pass
     - ``rpt_data``: resource 1's report after the commit has another peak tap (at six offsets also another
       RSRP); ``ahb_hreadyout`` held low by the profile read before the commit
   * - 214, 492
     - no tone
     - ``rpt_data``: the interrupted symbol's report of resource 1 (214) or 3 (492) leaves after the reset, and
       the fresh measurement and read match

We traced the point of length 0 at offset 35 with probes of internal signals. The despread takes the last tone at
the first reset edge and moves it to its output at the second. Its gate then closes with the valid and last bits
set, which is the lemma model's state. The lanes take that tone in every cycle and, since it is a last tone,
dump in every cycle. The peak unit scans lane 0 in every cycle, and the engine writes profile entry 24 (resource
1, tap 0) in every cycle. A profile read waits for a cycle without an engine write, so it never ends. The writes stop only at the next
measurement, and that needs a COMMIT, which the held bus cannot take. At the new measurement the gate opens and
the despread clears, but the stale dumps still in the lanes are scanned as taps 0 to 5. The first real pass is
then scanned from tap index 6, and the peak unit decides after the third pass and writes the fourth pass to
entries 48 to 53 (resource 2, unused). Where no tone sits at the despread input, a report that was queued before
the pulse leaves at the first edge after it, because ``rpt_valid`` is gated by the raw ``rst_n``, which is high
again there.

From one edge of ``rst_n`` on, the synchronized reset lasts three edges or more. The open gate then clears both
despread stages, and the valid bit was left set at none of the 17,272 points of length 1 to 34. The assertion
messages come from ``write_back_lag`` in ``engine_seq``. It fires where a reset of 0 to 4 edges falls in a
subtract pass or its write-back (offsets 172 to 211 and 438 to 489 at length 0, each range ending one offset earlier
for every further edge). It looks five cycles back across the reset, at reads whose write-back the reset has
cancelled. None of these points differs at a port.

Bad input
---------

``tests/short_reset/datapath_gate_shut.diff`` drops ``!compute_rst_n`` from the enable of the datapath clock gate,
in a copy of the RTL under the build folder. The despread's clock then stops at the first edge of any reset. At
lengths 32 and 33 and offsets 34 to 37, the target requires the check to fail for the points of the specified
length, and it does:

.. code-block:: text

   length 32 offset 36 input first left last after match measure differs [rpt_data cycle 8616 got 0000120c06ca6b1e
     expected 0000120606ca6b1e] read differs [ahb_hreadyout cycle 17730 got low for 2000 hclk cycles (read of 400)
     expected high]
   short reset: FAIL (4 points of length 32 or more differ, first length 32 offset 35)

A simulator that is missing, a one-second time-out, a line that does not parse and a run that stops after one of
two points were each tried once by hand, and each failed the check.

Release 1.4
-----------

``make short-reset`` ran again in the working build at commit 39cf73c, on the RTL of release 1.4 (release 1.3's
patch and the two mends), in 6 minutes 55 seconds. The result is the same: all 17,780 points, every length of
32 or more matches at the ports, the copy with the datapath clock gate shut in reset fails, and below 32 edges
only the pulse that spans no clock edge differs, at the same 10 of 508 offsets.

.. code-block:: text

    17780 points of 17780; below length 32 (reported, not failed) 10 differ at a port and 440 have simulator messages
    short reset: PASS

What was not covered
--------------------

- The RTL only. A pulse of 0.3 ns at the synchronizer's asynchronous clear was not simulated on the netlist, and
  pulses of other widths or positions within the cycle were not tried.
- One configuration and one ``hclk`` phase, with reports always taken and no AHB transfer in flight during the
  reset. ``hresetn`` was never asserted together with ``rst_n``. The registers were read 40 cycles after the
  reset and not while the ``hclk`` side may still see it.
- Only the first difference of each part is kept, so resource 3's report and profile entries 48 to 53 were not
  compared at the points that differ.
- Whether these resets tell the mutants of the decision window (92, 109) or the default draw's survivors 17 and 97
  apart from the design was not examined.
