Bench checks on bad RTL, widened tests and held tones
=====================================================

Release 1.4 added two bench tests, one for writes in the data phase of a COMMIT write and one for STATUS and
SYMBOLS across a compute reset. Both were seen to fail on release 1.3's RTL, but only by hand, and the first
test's check that exactly one copy is made had never failed on any input. The first test also wrote only
RES_CFG0 of resource 1, and the second ran every reset point at the minimum length with one old tag and count.

Bench cases
-----------

``make check-bench-bad`` runs one bench test on a copy of the RTL with a patch from ``tests/bench/`` applied,
through ``scripts/bench_case.py``. A case passes only when the bench's verdict is BENCH FAIL and each expected
pattern matches one of its error lines. A patch that does not apply, a run that ends without a verdict, and a
bad input that the bench passes all fail the case. The target runs in CI, ahead of the sign-off checks, and
takes about 4 s.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - patch
     - change
     - bench errors that must appear
   * - ``commit_busy_late``
     - release 1.3's decision: a write is refused only once the commit is outstanding
     - the RES_CFG write in the data phase answered OKAY, and the pending configuration changed by it
   * - ``commit_replay``
     - a COMMIT write refused with ERROR is kept and started once the commit in flight ends
     - STATUS long after the copy shows a second tag (the single-copy check)
   * - ``status_unmasked``
     - release 1.3's status read: tag and count are not forced to 0 while the compute domain is seen in reset
     - STATUS[7:4] and SYMBOLS nonzero in the first cycle of STATUS[3]
   * - ``comment_only``
     - a comment
     - none: the case itself must fail, since the bench passes

Output of the target at commit 6935c2c, in the working build::

    bench case commit_busy_late: found: RES_CFG0 write in the data phase of a COMMIT write: 27f58643 to 120 answered OKAY with 0 wait states, expected the two-cycle ERROR
    bench case commit_busy_late: found: pending configuration after a RES_CFG0 write in the data phase of a COMMIT write: read 03f50243 from 120, expected 80480219
    bench case commit_replay: found: COMMIT write in the data phase of a COMMIT write: STATUS long after the copy: 000000b6, expected tag 10 active, busy or not
    bench case status_unmasked: found: reset point 0, STATUS only, STATUS read 5 (first cycle of STATUS[3]): 00000048, [7:4] must read 0 while bit 3 is 1
    bench case status_unmasked: found: reset point 0, alternating, SYMBOLS read 5 (first cycle of STATUS[3]): 00000017, must read 0 while STATUS[3] is 1
    bench case comment_only: FAIL (the bench passed the bad input, exit 0)

Widened tests
-------------

- The pipelined COMMIT test runs six variants a seed. RES_CFG0, RES_CFG1 and RES_CFG2 are each written in the
  data phase of a COMMIT write, in a random order, to a random resource that the pending configuration enables,
  with data that changes at least one writable bit of the pending word. One more RES_CFG write follows the
  COMMIT write after an IDLE cycle, and COMMIT follows COMMIT with and without the IDLE cycle. A write that got
  through would show in the pending registers and in the measurement. The RES_CFG variants run first, since a
  leaked write desynchronizes the tag that later variants expect.
- The STATUS and SYMBOLS test draws, at each of its six points, the old tag (1 to 15 commits), the old symbol
  count (1 to 60 measured symbols) and the length of ``rst_n`` (32 to 48 whole ``clk`` cycles). Both passes of a
  point use the same draws and phases.

Each changed test passed at seven seeds in the simulator and at ten seeds in Verilator, then at 300 more seeds
(pipelined COMMIT) and 150 more (reset reads) in Verilator. Across those runs STATUS[3] first read 1 at read 5 or
6 and last at read 25 at most, against the 29 that the check allows.

Sign-off checks on the widened bench (tb of commit 6935c2c, working build):

.. list-table::
   :header-rows: 1

   * - check
     - before (release 1.4)
     - after
   * - bench
     - 16 of 16 items
     - 16 of 16 items, 117 to 133 s on a loaded machine (68 s before)
   * - coverage
     - pass
     - 3 of 3 items, lines 1320 of 1332, branches 523 of 540
   * - mutants, default draw
     - 28 of 30 and 18 of 20, survivors 17, 30, 96, 97
     - the same
   * - mutants, ``--seed 2``
     - 27 of 30, 13 of 20 in control
     - the same, with the same survivors (17, 26, 28; 91, 92, 97, 99, 107, 108, 109)

Held tones
----------

The held-flag test ended a held first tone's held cycles by taking ``tone_valid`` down before the tone had
transferred, which the tone stream's holding rule forbids, and a compute reset made the bench's stream driver
drop the tone on the port too. From commit cb54428 a held tone leaves only by transferring:

- The report sink opens at a chosen ``clk`` edge (``rpt_ready`` from that edge until ``tone_ready`` is 1). The
  engine finishes the symbol that waits on the full report queue, frees its set, and the tone transfers. One
  symbol of the test's five-resource, 36-tone configuration takes the engine 1,096 ``clk`` cycles with the sink
  always ready (1,097 in the sign-off command's simulator, with other random data), and the sink opens no
  earlier than that after a symbol starts.
- The delay from opening the sink to the last held cycle is measured at the first release (221 ``clk`` edges)
  and must repeat at every later one, 16 a run. Aligned ``hclk`` edges recur every 2,500 ``clk`` cycles, also
  measured. Each aligned clear then checks that the last held cycle is its edge k.
- A compute reset drops only the beats not yet offered. The offered one transfers after the release.
- An always block fails the run when the tone port is withdrawn or changes before the tone transfers, in every
  test. The bench case ``tone_withdrawn`` (one added line that withdraws a held tone) must hit it::

      bench case tone_withdrawn: found: tone withdrawn or changed before it transferred: valid 0 first 0 last 0 data 01000100, offered first 0 last 0 data 01000100

Results are unchanged: clear boundary at edge 9 for both flags, first read showing the flag 3 for both. The
``held`` test passed at seeds 1 to 16, the ``errors`` run at seeds 1, 2, 3 and 7, and the sign-off bench at 16
of 16 items. Coverage kept the same figures and uncovered list, and the default mutant draw gave the same
verdict for every mutant, with the same catching run, as the bench before the change. The second draw
(``--seed 2``) again caught 27 of 30 and 13 of 20 in control, with the same survivors.

Open
----

- The release delay and the engine's symbol time are measured, not stated in any document. They repeat for one
  configuration and one set of tones, and the test depends on the engine stopping at the full report queue.

- The control with an IDLE cycle between the two writes expects the same ERROR as the variants without it,
  since a commit is still outstanding then, so it contrasts nothing. Each variant enables one resource.
- The same seed draws differently in the simulator that ``make check-bench-bad`` uses and in the sign-off
  command's, so the two never run the same variants.
- A reset length of whole ``clk`` cycles keeps the rise of ``rst_n`` at the fall's phase. Other phases of the
  rise are not drawn.
