Testbench, mutants and coverage
===============================

The sign-off command's bench, mutants and coverage checks were run on the RTL at six lanes from a clean clone
(`signoff run signoff/cli_rsrp.toml --only lock,design,bench,mutants,coverage`, the checks that CI runs), on
commit 67d7c91.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - design
     - 14 of 14 items
     - 6 s
   * - bench
     - 12 runs pass, about 7 s of simulation in all
     - 47 s
   * - coverage
     - lines and branches above 90% (3 of 3 items)
     - 49 s
   * - mutants, default draw
     - 28 of 30 caught over all modules (bar 26), 18 of 20 in control logic (bar 14)
     - 236 s

The workload run prints ``FIGURE lanes 6`` and ``FIGURE four_neighbor_cycles 16476``, against the bound of
4 (5 x 816 + 64) = 16,576 at six lanes.

Survivors of the default draw
-----------------------------

Each was run side by side with the unmutated design, every output port compared on every edge, over the 12
runs and four seeds each. No port differed, so none can be caught by a test of the ports:

- ``rtl/cli_rsrp.sv``, ``!compute_rst_n`` stuck at 1 in the enable of the gate of the sequence generator and
  despread: the gate stays open, and the extra clocks only refill pipeline registers that are reloaded before
  every valid tone.
- ``rtl/regen_subtract.sv``, the negative clamp of z: z cannot saturate with 16-bit tones. Its largest value over
  every legal length and kept pattern, with every despread tone at its maximum, is 354,662 against the clamp
  of 524,288.
- ``rtl/residual_buffer.sv``, the reset value of ``macro_read`` stuck at 1: one read register load two cycles
  after reset, which every later read overwrites before use.
- ``rtl/corr_lane.sv``, a lane's ``tone_valid`` stuck at 1: passes have no gaps, and the dump and the clear of
  the next pass take place before any extra term would count.

A second draw
-------------

A run with ``--seed 2`` on commit 843f30a caught 28 of 30 mutants over all modules but only 11 of 20 in control
logic, under the bar of 14. Three of its survivors showed gaps in the testbench, and commit d085aa7 adds a test
for each:

- a short symbol (1 to 18 tones) that completes in each cycle of a copy that holds the queued symbol back
  (``rtl/engine_seq.sv``, run ``commit_traffic``);
- both resets asserted and ``rst_n`` released 0.1 to 2.4 ns after ``hresetn``, with a COMMIT or ERRORS write
  as the first transfer (``rtl/ahb_slave.sv``, run ``first_access``);
- the residual summary read back after a subtraction that saturates the 16-bit residual
  (``rtl/regen_subtract.sv``, run ``errors``).

With these the second draw catches 27 of 30 over all modules and 13 of 20 in control logic, still one short of
the bar. The seven control survivors left are loads of registers in cycles where their value is not used (the
queue count guard of ``queue_pop``, ``tone_length`` and ``seq_q`` outside the pick state, the reciprocal in
``seq_gen``, ``below_kept``, ``report_below`` and ``stage_index`` outside their own states). Each of them was run
side by side with the unmutated design over the 12 runs, and no port differed. The default draw, which CI runs,
passes (28 of 30 and 18 of 20). The next section takes the seven survivors up with proofs.

Proofs of the second draw's survivors
-------------------------------------

We went through the seven survivors again, looking for a test that could show them at a port or in a register
read. None was found. Each mutant changes a register, or the guard of ``queue_pop``, only in cycles where no
reader takes the value. The queue is never empty in the ready state, and ``tone_length`` and ``seq_q`` are
reloaded from the same resource before the first tone. The reciprocal is taken again with the first tone of every
pass, and ``stage_index`` ends each commit with the same values. ``below_kept`` and ``report_below`` do not
change between the decision and the report push. A test can only show a difference that exists, so we turned to
proofs, which ``make mutant-proofs`` runs outside CI. Each survivor is written as a patch of the RTL in
``tests/formal/mutants``, transcribed from the draw's report, and proved against the unmutated RTL with Yosys
and the ABC property-directed reachability engine (``pdr``), at six lanes, scan held off and a start of zeros.

The miter holds the compute domain of both designs. Registers on ``hclk`` become free inputs, and every input
pin of these registers is compared in every ``clk`` cycle, so anything handed across the crossing must agree. The nine
SRAMs are cut the same way, with free read data and all pins compared. A register behind a clock gate takes the
gate's enable as its load enable, and the compute reset synchronizer takes its clear at the next ``clk`` edge.
Both designs read one copy of every register except those the mutant may change, which each keeps apart (the
``apart`` lines of the mutant's scope file), and the next value of every shared register is compared as well as
every output. When these agree in every reachable state, the two designs agree in every cycle. To keep the
engine small, registers outside the scope's ``keep`` lines read a free value each cycle, while their next
values are still compared. That can only add behaviour, so a pass stands for the whole design, and a failure
there would need a closer look before it counts.

.. list-table::
   :header-rows: 1

   * - survivor (second draw)
     - patch
     - kept apart
     - result
   * - 99, ``rtl/engine_seq.sv:249``, ``queue_count != 2'd0`` stuck at 1 in ``queue_pop``
     - ``queue_pop_guard``
     - none
     - proved, 347 registers, 3.7 s
   * - 107, ``rtl/engine_seq.sv:339``, ``tone_length`` loaded in every state
     - ``tone_length_load``
     - ``tone_length``, ``stage_last``
     - proved, 700 registers, 26.5 s
   * - 97, ``rtl/engine_seq.sv:339``, ``seq_q`` loaded in every state but the pick state
     - ``seq_q_load``
     - ``seq_q``
     - proved, 811 registers, 37.7 s
   * - 108, ``rtl/config_regs.sv:372``, ``stage_index`` loaded in every commit state but the store
     - ``stage_index_load``
     - ``stage_index``
     - proved, 159 registers, 7.2 s
   * - 91, ``rtl/seq_gen.sv:24``, the reciprocal loaded in every cycle
     - ``reciprocal_load``
     - the sequence, despread, lane and regeneration data registers that read it
     - undecided after 600 s, 3,919 registers
   * - 92, ``rtl/peak_rsrp.sv:559``, ``below_kept`` loaded in every cycle
     - ``below_kept_load``
     - ``below_kept``
     - undecided after 600 s, 634 registers
   * - 109, ``rtl/engine_seq.sv:557``, ``report_below`` loaded in every cycle but the order update
     - ``report_below_load``
     - ``report_below``
     - undecided after 600 s, 552 registers

Each proof was run on its own with ``tests/formal/prove_mutant.sh``, as ``make mutant-proofs`` calls it, on
two cores. ``make mutant-proofs`` itself was not run as a whole. The register counts are the latches left for
the engine after cleanup. The logs of the proved ones end as follows.

.. code-block:: text

   queue_pop_guard   Invariant F[17] : 174 clauses with 0 flops (out of 347) (cex = 0, ave = 30.82)
                     Property proved.  Time =     3.70 sec
   tone_length_load  Invariant F[20] : 1452 clauses with 0 flops (out of 700) (cex = 0, ave = 38.82)
                     Property proved.  Time =    26.50 sec
   seq_q_load        Invariant F[19] : 1777 clauses with 0 flops (out of 811) (cex = 0, ave = 33.10)
                     Property proved.  Time =    37.70 sec
   stage_index_load  Invariant F[96] : 291 clauses with 0 flops (out of 159) (cex = 0, ave = 19.10)
                     Property proved.  Time =     7.18 sec

The bad input is mutant 95 of the same draw, which the bench catches: ``stage_q`` of resource 0 loaded at the
store of every other resource (``stage_q_select``, ``stage_q`` kept apart). The proof finds it different:

.. code-block:: text

   Output 0 of miter "miter" was asserted in frame 119.  Time =    18.99 sec

The 119 frames are a commit, whose copy then hands the wrong ``q`` to the active configuration. ``make
mutant-proofs`` fails unless this bad input is found different.

Four of the seven are proved (99, 107, 97 and 108). The other three are misses of this pass. For
``below_kept`` and ``report_below`` the engine must learn that the peak unit makes no decision between a
resource's order update and its report push, which ties the sequencer's state to the peak unit's phases and
the lanes' pass pipeline. With the sequencer, the peak unit's control, the lane and despread valid pipelines,
the ingress and the configuration kept, the engine was still widening its frames after 600 s (frame 49 and frame
24). For the reciprocal the data registers of the sequence generator, the despread, the lanes and the
regeneration must be kept apart, since they carry different values while no tone is valid, and the engine made
no visible progress on 3,919 registers in 600 s. The three were run again with an hour each (``PROOF_SECONDS=3600
tests/formal/prove_mutant.sh NAME``, on the RTL of commit 68b04ea, one core each), and all three ended undecided
again: ``below_kept`` at frame 24, ``report_below`` at frame 63, and the reciprocal without a frame reported.
These three rest on the RTL argument alone. Their values differ only in cycles where no tone is valid or no
result is taken, and the side by side runs over the 12 bench runs found no port that differed.

The draw counts are unchanged, since no test or RTL changed and the sign-off command counts a mutant as proved
only by its own proof, which stays undecided on these seven after its minute. The draws ran on the RTL and bench
of commit d0c4605, which this pass leaves as they were, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 26)
     - control (bar 14)
   * - ``--only mutants --seed 2``, before this pass
     - 27 of 30
     - 13 of 20
   * - ``--only bench,mutants,coverage --seed 2``, after
     - 27 of 30
     - 13 of 20
   * - ``--only bench,mutants,coverage``, after (the default draw)
     - 28 of 30
     - 18 of 20

The second draw still fails its control bar. What remains open is listed below.

- The patches are transcriptions of the draw's report into RTL, not the command's own mutated netlist. We
  checked each against the netlist's mutation point by reading, not by simulation.
- The miter's model of the clocks is a cycle model of ``clk``. The asynchronous assertion of the compute reset is
  seen at the next edge in both copies, and ``hclk`` logic is replaced by free values that may change in every
  ``clk`` cycle.
- Array reads past the end of an array, which the RTL leaves undefined, read 0 in both copies.
