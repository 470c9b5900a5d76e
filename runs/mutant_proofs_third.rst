Third attempt at the undecided mutant proofs
============================================

The second mutant draw (``--seed 2``) left seven control survivors in ``cli_rsrp`` at six lanes. Four were proved
equal to the RTL at the ports by a sequential equivalence proof with ABC's ``pdr`` (Testbench, mutants and
coverage, section Proofs of the second draw's survivors). Three stayed undecided after 600 s and again after an
hour each. This pass takes them up again with a different method, on the frozen RTL of commit 8f972ca.

.. list-table::
   :header-rows: 1

   * - survivor
     - patch
     - what the mutant changes
   * - 91, ``rtl/seq_gen.sv``
     - ``reciprocal_load``
     - ``reciprocal`` loaded in every cycle, not only with the first tone
   * - 92, ``rtl/peak_rsrp.sv``
     - ``below_kept_load``
     - ``below_kept`` loaded in every ``peak_clk`` cycle, not only on ``decide``
   * - 109, ``rtl/engine_seq.sv``
     - ``report_below_load``
     - ``report_below`` loaded in every cycle but the order update, not with it

Method
------

We went through the three again for a test that could show them at a port or in a register read, and found
none. Each mutant only changes a register in cycles where its reader does not take it, so we kept to proofs.

The miter is the one of the earlier proofs (``prove_mutant.sh`` builds it): the compute domain of the mutant and
of the unmutated RTL, one shared copy of every register outside the scope's ``apart`` lines, and a compare of every
output and of the next value of every shared register. ``pdr`` has to find for itself why the registers kept apart
agree whenever they are read. Here we state that reason instead and check it by induction.

- A lemma of the unmutated design is written as a SystemVerilog checker (``tests/formal/invariants``), bound to
  the netlist by net name, and proved by k-induction (``smtbmc`` with Z3, through SymbiYosys) from the start of
  zeros used before.
- The same checker is bound to the miter with its assertions turned into assumptions. A second checker asserts,
  for every register kept apart, that its two copies agree whenever the valid bit of its stage is set, and that
  the miter's compare stays low. The miter is proved by a 2-step induction with ``yosys-smtbmc`` and Z3.
- In that step every product is replaced by one uninterpreted function of each width, so that the solver compares
  two products by their operands. A bit-level pair of 17 x 10 bit multipliers with equal inputs was not settled
  by ABC's SAT solver in two minutes, and the first induction of the reciprocal miter timed out after 1,200 s
  without the abstraction. The abstraction only adds behaviour, so a pass holds for the design.

A lemma is assumed only after it has been proved on the unmutated design in the same run, and
``tests/formal/prove_strengthened.sh`` stops with "LEMMAS NOT PROVED" otherwise. The registers outside the scope's
``keep`` lines still read a free value in every cycle, as before.

Reciprocal (91)
---------------

The reciprocal is read one cycle after a tone enters the sequence generator, by the products of the phase. The
unmutated design loads it with the first tone, and the mutant with every clock of the datapath gate. The lemmas
(``reciprocal_load_lemmas``) are:

- from the second tone of a resource's measurement on until its subtraction ends, ``reciprocal`` equals the
  engine's ``seq_recip``, so every tone after the first is requested with the held value;
- a tone issued ``k`` cycles ago (``k`` from 1 to 8) finds the flush counter at ``9 - k`` or more, so the datapath
  clock runs until each tone has left the sequence generator and the despread;
- the regeneration's valid pipeline and output valid equal the subtract tones of the issue line, stage by stage.

With these, the equivalence checker (``reciprocal_load``) asserts that the copies of each of the 82 registers kept
apart agree in the cycles where their stage holds a tone: the sequence generator by the issue line's valid bits
(stages 1 to 4), the despread, the trunk and lane registers and the regeneration by their own valid bits, and the
regeneration outputs and residual summary registers in every cycle.

.. code-block:: text

   [lemmas] engine_0.induction: ##   0:00:01  Temporal induction successful.
   [lemmas] DONE (PASS, rc=0)
   LEMMAS PROVED reciprocal_load_lemmas
   512 registers shared, 342 of them freed, 82 kept apart
   128 products over 14 widths made uninterpreted
   ##   0:00:07  Status: PASSED
   ##   0:02:18  Temporal induction successful.
   PROVED reciprocal_load on reciprocal_load

The first ``PASSED`` is the base case of 2 steps and the second the induction. The survivor is proved
equivalent. The run took about 7 minutes, 3 of them to build the netlists and 12 s for the lemmas.

The bad input is a patch that loads the reciprocal on every tone but the first (``reciprocal_first_skip``), so the
first tone of each resource is turned with the reciprocal of the resource before. The lemmas still pass, since
they concern the unmutated design. The induction then fails at the claim on the reciprocal one cycle after a valid
tone, and the run exits 1, as ``make mutant-proofs`` requires:

.. code-block:: text

   ##   0:03:44  Temporal induction failed!
   ##   0:03:46  Assert failed in miter: tests/formal/invariants/reciprocal_load.sv:214.7-214.64
   FAILS in the induction step: reciprocal_load on reciprocal_first_skip

The base case of 2 steps cannot reach a tone from the start of zeros, so this is a failed induction and not a
trace of a difference.

The decision window (92 and 109)
--------------------------------

Both mutants rest on one property of the peak unit and the sequencer. The peak unit decides a resource
(``decide``, the scan of tap 23) once, after the last of its four passes has been dumped and scanned, and from
then until the next start it neither decides again nor scans a tap. ``keep_below`` is built from the scanned
powers and ``long_resource``, so it stays as it was at the decision. The order update and the report push both
fall in that window.

``below_kept`` is read only by the order update, and ``report_below`` only by the report push. In the
unmutated design ``below_kept`` takes ``keep_below`` at the decision, and in the mutant at every ``peak_clk``
edge, so the two agree throughout the window. ``report_below`` takes ``below_kept`` at the order update, and
the mutant takes it in every cycle but that one, which also agree once the update has passed, since
``below_kept`` does not change between the cycle before the update and the push.

The lemmas (``decided_window``) are proved on the unmutated design. A monitor sets ``decided`` at the decision
and clears it at the peak unit's start and at reset. Asserted together:

- While ``decided`` there is no decision and no tap power. At the decision itself there is no tap power, no
  result and no RSRP step ending. ``result_valid`` and a taken report come only while ``decided``.
- A 13-cycle shift register follows the issued measurement last tones, and its end equals ``dump_valid``. The
  tones in it and the passes already scanned never exceed the last tones issued since the resource started, which
  are at most four, one per pass.
- The issue line, the despread, the trunk registers and every lane carry exactly the last tones of that shift
  register, stage by stage. Outside reset the despread's valid bits follow the issue line.
- The sequencer's states, report flags, ``subtract_done`` and ``hazard`` keep a new measurement from starting before
  the last write-back, and the peak unit is idle at every start.

The lemma model reads the engine, the peak unit's control and the valid, first and last bits of the despread
and the lanes, and takes every other register as a free value in every cycle (the RTL paired with itself
through the same scope mechanism, nothing kept apart). It is proved by k-induction of depth 16, deep enough for
the scan and its operation pipeline.

One assumption is added. A compute reset that lasts only two edges can catch a measurement tone in the despread,
whose clock then stops with its valid bit set, and the lanes would take that tone in every cycle until the next
measurement. We found this by reading the RTL and then saw it in a bounded check of the lemma model (below), not
in a simulation. The specification requires ``rst_n`` low for at least 32 cycles (Specification, Resets, Minimum
lengths), which keeps the synchronized reset low for 33 cycles or more, so the lemma model holds the synchronized
reset low for at least four cycles. A model without this allows the short reset, which may be why ``pdr`` found
no invariant in the two earlier passes.

To see the lemma model fail on a bad input, the reset assumption was taken out and the lemmas were run as a
bounded check of 30 steps from the start of zeros (``sby`` in ``bmc`` mode on the same lemma model). It finds a
trace at step 21. The free configuration starts a measurement at once, and a compute reset of two cycles (a
one-cycle ``rst_n`` in this cycle model) comes while a measurement tone is in stage 4. The despread takes the
tone at the first reset edge, and its output valid bit stays set after the reset with the flush counter at zero,
against the lemma that ties the despread to the issue line (``dw_short.sv`` is the lemma file without the
assumption):

.. code-block:: text

   [bmc] summary:   failed assertion ... at dw_short.sv:154.7-155.76 step 21
   [bmc] DONE (FAIL, rc=2)

So the despread behaviour above is seen in the lemma model, whose configuration and ingress are free, and not
in a simulation of the design.

The equivalence checkers then claim:

.. list-table::
   :header-rows: 1

   * - survivor
     - kept apart
     - claims, beside a quiet miter compare
   * - 92, ``below_kept_load``
     - ``below_kept``
     - while ``decided`` both copies equal ``keep_below``, and an order update comes only while ``decided``
   * - 109, ``report_below_load``
     - ``report_below``
     - at the order update the mutant's copy equals ``below_kept``, and from the update to the push both
       copies equal it

For ``below_kept_load`` the scope keeps ``long_resource``, ``best_index``, ``best_power`` and ``below_power``, the
registers that ``keep_below`` is built from, as the earlier scope did. Both are proved:

.. code-block:: text

   [lemmas] engine_0.induction: ##   0:01:31  Temporal induction successful.
   LEMMAS PROVED decided_window
   593 registers shared, 276 of them freed, 1 kept apart: u_peak_rsrp.below_kept
   ##   0:00:06  Status: PASSED
   ##   0:00:04  Temporal induction successful.
   PROVED below_kept_load on below_kept_load

   [lemmas] engine_0.induction: ##   0:01:35  Temporal induction successful.
   LEMMAS PROVED decided_window
   593 registers shared, 278 of them freed, 1 kept apart: u_engine_seq.report_below
   ##   0:00:05  Status: PASSED
   ##   0:00:02  Temporal induction successful.
   PROVED report_below_load on report_below_load

Each run took about 5.5 minutes, 2.5 of them for the netlists and 2 for the lemmas. The bad inputs are a patch
that loads ``below_kept`` at the start instead of the decision (``below_kept_start``) and one that loads
``report_below`` from ``above_kept`` at the order update (``report_below_above``). With the same lemmas and
checkers both fail in the induction step, each at the claim that its copies agree:

.. code-block:: text

   ##   0:00:08  Assert failed in miter: tests/formal/invariants/below_kept_load.sv:13.7-13.74
   FAILS in the induction step: below_kept_load on below_kept_start
   ##   0:00:04  Assert failed in miter: tests/formal/invariants/report_below_load.sv:21.7-21.80
   FAILS in the induction step: report_below_load on report_below_above

Results
-------

.. list-table::
   :header-rows: 1

   * - survivor
     - ``pdr``, 600 s
     - ``pdr``, an hour
     - this pass
   * - 91, ``reciprocal_load``
     - undecided, 3,919 registers
     - undecided, no frame reported
     - proved, lemmas 12 s, induction 2 min 18 s
   * - 92, ``below_kept_load``
     - undecided at frame 49
     - undecided at frame 24
     - proved with the reset held to four cycles, lemmas 1 min 53 s, induction 4 s
   * - 109, ``report_below_load``
     - undecided at frame 24
     - undecided at frame 63
     - proved with the reset held to four cycles, lemmas 1 min 58 s, induction 2 s

With the four of the second pass, all seven control survivors of the second draw are now proved equivalent at
the ports, two of them for resets of the specified length only. Each proof was run on its own with
``tests/formal/prove_strengthened.sh NAME``, as ``make mutant-proofs`` calls it, on three cores shared with the
other runs and with a limit of 600 s a step. The target gives each step 400 s, which every step above stayed
under. ``make mutant-proofs`` was not run as a whole. It now also runs the three strengthened proofs and their bad
inputs, which adds about 45 minutes.

No test or RTL changed in this pass, so the draws were not run again. The sign-off command counts a mutant only by
its own proof, so the second draw still stands at 13 of 20 in control logic.

Changes to the scripts
----------------------

- ``prove_mutant.sh`` can stop after the netlists (``MITER_ONLY=1``), and the strengthened proofs take them from
  there. Its own proofs are unchanged.
- ``shared_miter.py`` numbered its compare bits from twice the unmutated netlist's largest bit. A patch that adds
  logic can number its own bits past that, and the bad input ``reciprocal_first_skip`` did, which gave its miter
  two drivers on one net. The compare bits now start past both. The netlists of the eight earlier patches were
  built again and none reaches that far, so the earlier miters are the same.
- ``bind_checker.py`` binds a checker to a netlist by net name, and ``abstract_multipliers.py`` turns the products
  of a model into uninterpreted functions.

What stays open
---------------

- The proofs of 92 and 109 hold for compute resets of four cycles or more, which the specified minimum covers.
  Under a shorter reset the lemma model keeps a despread valid bit set after the reset (the trace above). Whether
  that reaches a port, or tells the mutants apart, was not examined, and no simulation of it was run.
- The lemma model of the decision window and the miters read the registers outside their ``keep`` lines as free
  values, and the equivalence steps abstract every product. Both only add behaviour.
- The bad inputs fail in the induction step. The base cases of 2 steps do not reach a tone from the start of
  zeros, so none of them is a trace of a difference.
- The patches are transcriptions of the draw's report into RTL, as before, and the miter keeps the cycle model of
  the clocks and resets of the earlier proofs.
