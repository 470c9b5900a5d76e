Survivors of the second draw over all modules
=============================================

The second mutant draw (``signoff run signoff/cli_rsrp.toml --only mutants --seed 2``) catches 27 of its 30
mutants over all modules, above that part's bar, so its three survivors there had not been examined. Here we
took each up on release 1.4's RTL, with the same proof harness as the control survivors (``prove_mutant.sh``:
the compute domain of the mutant and of the RTL in one miter, ``pdr`` in ABC, 600 s a proof).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - survivor
     - what the mutant changes
     - outcome
   * - 17
     - SE of lane 3's clock gate inverted, so lane 3's clock runs in every cycle in functional mode
     - proved equal at the ports (``lane_gate_test_inverted``)
   * - 26
     - bit 7 of the engine's report register cleared in every cycle in which it neither loads a measured nor a
       skipped report
     - visible at ``rpt_data`` only while ``rpt_valid`` is 0, proved equal otherwise (``report_bit7_idle``)
   * - 28
     - the residual buffer's read register loaded in every cycle, not only one cycle after an SRAM read
     - proved equal at the ports (``hold_valid_high``)

Survivor 28
-----------

``hold_valid`` is read only by the load enable of ``rd_data``. In the cycle in which the RTL loads it, both load
the same word, and the despread and the subtraction take ``rd_data`` only in the cycle after a load. The patch
``hold_valid_high`` (the enable tied to 1) is proved with the taint scope of ``macro_read_reset``. The bad input
``hold_valid_early`` loads ``rd_data`` on ``macro_read``, one cycle early, and must differ. A bad input with the
enable tied to 0 could not be used: the residual SRAMs then drop out of the patched netlist, and the miter
builder stopped on a missing macro port.

Survivor 26
-----------

The report FIFO's head register copies the engine's report register in every cycle while the FIFO is empty, and
``rpt_data`` is that head. After the last queued report is taken, the RTL goes on showing it, and the mutant
shows it with bit 7 cleared. A simulation of the drawn netlist with the mutant on and off, on seven bench runs
(random, order, backpressure, workload, reset_compute, reset_both and errors), differed at ``rpt_data`` in 2,452
to 157,788 cycles a run, never while ``rpt_valid`` was 1. Every report that transfers is
loaded in the cycle of its push, so it is the same in both.

The interface now states that ``rpt_data`` carries no meaning while ``rpt_valid`` is 0, and the taint miter
takes a scope line ``qualify rpt_data rpt_valid``, which compares ``rpt_data`` only in cycles where the RTL's
``rpt_valid`` is 1 (``rpt_valid`` itself in every cycle). The scope keeps the engine sequencer, the report FIFO
and the compute reset, and frees the engine's data registers as the other scopes do.

.. list-table::
   :header-rows: 1

   * - patch
     - scope
     - must be
     - result
   * - ``report_bit7_idle``
     - with ``qualify``
     - proved
     - ``Property proved.  Time = 0.18 sec``, 3 min 17 s with the netlists
   * - ``report_bit7_idle_unqualified``, the same mutant
     - without ``qualify``
     - different
     - ``Output 0 of miter "miter" was asserted in frame 37``
   * - ``report_bit7_valid``, the FIFO clears bit 7 on the way into a valid head
     - with ``qualify``
     - different
     - ``Output 0 of miter "miter" was asserted in frame 35``

A first bad input that cleared bit 7 of every measured report stayed undecided after 600 s (``pdr`` at frame
16), and one that cleared it at ``rpt_data`` while ``rpt_valid`` is 1 stopped the miter builder (``register
u_report_fifo.head has no partner of its width``). Neither was kept.

Survivor 17
-----------

In functional mode ``scan_en`` is 0, so the inverted SE keeps lane 3's clock gate open. The patch
``lane_gate_test_inverted`` inverts ``scan_en`` into lane 3 alone, where it reaches only the clock gate. The
miter leaves ``scan_en`` free, so the proof covers both values. It uses the scope of ``datapath_gate_open``,
which proved the default draw's survivor of the same kind, and the bad input ``lane_gate_shut`` closes every
lane's clock gate.

.. list-table::
   :header-rows: 1

   * - patch
     - must be
     - result
   * - ``lane_gate_test_inverted``
     - proved
     - ``Property proved.  Time = 14.78 sec``, 4 min 45 s with the netlists
   * - ``lane_gate_shut``
     - different
     - ``Output 0 of miter "miter" was asserted in frame 36``

With these, all three survivors over all modules are answered: 17 and 28 change nothing at the ports, and 26
changes only ``rpt_data`` while ``rpt_valid`` is 0.

Runs
----

Each proof and bad input first ran alone through ``tests/formal/prove_mutant.sh`` in the working build at commit
85ad987 (the RTL of release 1.4). ``make mutant-proofs`` then ran in full at that commit, whose lists held the
proofs of survivors 26 and 28 and their bad inputs but not yet those of survivor 17, which commit 20119fd added
after their own runs above. It passed (exit 0) in 83 minutes on seven cores, the bound's four jobs at two
threads each. The result lines of its log, the last from the 17-bit run's own file:

::

    PROVED queue_pop_guard
    PROVED tone_length_load
    PROVED seq_q_load
    PROVED stage_index_load
    PROVED datapath_gate_open
    PROVED macro_read_reset
    PROVED lane_tone_valid
    PROVED hold_valid_high
    PROVED report_bit7_idle
    DIFFERS stage_q_select
    DIFFERS product_first_inverted
    DIFFERS hold_valid_early
    DIFFERS report_bit7_valid
    DIFFERS report_bit7_idle_unqualified
    LEMMAS PROVED reciprocal_load_lemmas
    PROVED reciprocal_load on reciprocal_load
    LEMMAS PROVED decided_window
    PROVED below_kept_load on below_kept_load
    LEMMAS PROVED decided_window
    PROVED report_below_load on report_below_load
    LEMMAS PROVED reciprocal_load_lemmas
    FAILS in the induction step: reciprocal_load on reciprocal_first_skip
    LEMMAS PROVED decided_window
    FAILS in the induction step: below_kept_load on below_kept_start
    LEMMAS PROVED decided_window
    FAILS in the induction step: report_below_load on report_below_above
    PASS the regenerated estimate cannot reach its clamp
    FAIL the regenerated estimate can reach its clamp

