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
side by side with the unmutated design over the 12 runs, and no port differed. That they can never change an
output rests on reading the RTL, not on a proof. The default draw, which CI runs, passes (28 of 30 and 18 of 20).
