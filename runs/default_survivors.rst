Survivors of the default mutant draw
====================================

The default draw of the sign-off command's mutant check catches 28 of 30 mutants over all modules and 18 of 20
in control logic. Mutants 17 and 28 survive over all modules, and 96 and 97 in control. We took each of them up
again on commit 8f972ca, looking first for a difference that a test can show at a port, and otherwise proving
that none exists. The RTL is unchanged, and so are the draws and their settings.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - 17
     - ``rtl/cli_rsrp.sv:142``, ``!compute_rst_n`` stuck at 1 in the enable of ``u_datapath_gate``
     - proved equal at the ports, for resets of the specified length (``datapath_gate_open``)
   * - 28
     - ``rtl/regen_subtract.sv:175``, ``scaled_i[20]`` stuck at 0 in ``!scaled_i[20]`` of ``estimate_i``
     - unreachable clamp: the estimate peak test reaches 54,734 and a bound gives at most 354,043, against
       524,288
   * - 96
     - ``rtl/residual_buffer.sv:96``, the reset value of ``macro_read`` stuck at 1
     - proved equal at the ports (``macro_read_reset``)
   * - 97
     - ``rtl/corr_lane.sv:46``, ``tone_valid`` of lane 5 stuck at 1
     - proved equal at the ports, for resets of the specified length (``lane_tone_valid``)

Regenerated estimate clamp (28)
-------------------------------

The estimate z of a kept-tap set is clamped to 20 bits (the Regeneration and subtraction section of the
specification). The mutant changes only the negative clamp value, which becomes -1 in place of -2^19, so it
can be caught only by an input whose in-phase estimate reaches -2^19. A full-scale path aligned with the sequence
gives about the magnitude of the despread tone (42,504 with the tones of the search below, at most about
46,300). Larger values need tones that the kept
taps fit badly, because the weights of three adjacent taps at M = 408 amplify what lies outside the taps.

The new testbench sequence ``test_estimate_peak`` drives one resource (M = 408, offset 100, u = 0, v = 0,
n_cs = 0) with 408 tones whose components are all +32767 or -32768. The pattern comes from a greedy search on the numerics of
the specification (``tests/model/estimate_peak_search.py``). It starts from the best full-scale path aligned
with the sequence at tap 12 (42,504) and flips single components while the largest estimate grows. The run sends
the pattern and then the same tones with every bit inverted, and checks reports and residual summaries
bit-exactly against the model. It also fails unless taps 12 to 14 are kept without an estimate clamp and the
estimate passes 54,000 on each side. It takes 5.8 us of simulated time.

.. code-block:: text

   kept taps 3, in-phase estimate from -52770 to 54734, clamp at -524288 and 524287
   kept taps 3, in-phase estimate from -54734 to 52770, clamp at -524288 and 524287
   reports checked 2, profile words checked 4, symbols measured 2, cycles 5743, time 5841 ns
   BENCH PASS

The run stays 469,554 short of the clamp on each side, so it does not catch the mutant. As a bad input, an RTL
copy that clamps the in-phase estimate at 2^15 fails the run at the first residual summary, while ``random``,
``errors`` and ``workload`` still pass on it:

.. code-block:: text

   BENCH FAIL 1 errors, first: profile entry 120 read at 5818001: got 01e50071e19cd397, expected 013d004c0c801169

To show that no input reaches the clamp, ``tests/formal/regen_bound.py`` bounds the estimate from the tables of
the RTL package. Every stage from the tone to z is linear up to its rounding, so z at tone n0 is a sum of
coefficients times the despread tones y(n), plus the rounding terms. With 16-bit tones, abs(y) is at most
46,299.2, and the largest abs(z_full(n0)) is abs(y) times the sum of the coefficient magnitudes. The script takes
every length from 36 to 816, every kept-set size (1 below M = 408, 1 to 3 from there), every first kept delay
from 0 to 1023 and every tone n0. Where the bound on a tap estimate h_k reaches its 22-bit clamp, the
estimate is no longer linear, and abs(z_full) is bounded by the sum of abs(h_k) times the twiddle magnitude
instead, which the clamp can only make smaller. The tap sums stay below their 28-bit clamp (37,746,129 against
134,217,727), and the sums of the regeneration (33 and 34 bits) cannot wrap.

.. list-table::
   :header-rows: 1

   * - kept taps
     - largest bound on abs(h)
     - largest bound on abs(z_full)
     - where
   * - 1
     - 739,492
     - 378,252,816
     - M = 36, first delay 47, tone 13
   * - 2
     - 1,046,251
     - 607,448,031
     - M = 408, first delay 112, tone 407
   * - 3
     - 2,286,490
     - 2,900,315,293
     - M = 408, first delay 105, tone 7

The largest bound, 2,900,315,293, gives z of at most 354,043, against the clamp at 524,288 (abs(z_full) below
2^32 - 4,096). Where no tap estimate can clamp, the linear bound alone gives 96,710. The bound for 17-bit tones
reaches 555,515, and the script fails, as it must:

.. code-block:: text

   |z_full| at most 2,900,315,293 against 4,294,963,200 (M = 408, size 3, first delay 105, tone 7), z at most 354,043 of 524,288
   PASS the regenerated estimate cannot reach its clamp

   (17-bit tones)
   |z_full| at most 4,550,777,301 against 4,294,963,200 (M = 408, size 3, first delay 42, tone 87), z at most 555,515 of 524,288
   FAIL the regenerated estimate can reach its clamp

The bound takes about 10 minutes on two cores. Survivor 28 therefore cannot be caught by any input with 16-bit
tones, and the largest estimate found stays 9.6 times below the clamp. Note that the bound follows the
Numerics section of the specification, which the RTL matches bit for bit on every bench run. It is a
computation over the specified arithmetic, not a proof on the RTL netlist.

Taint proofs (17, 96 and 97)
----------------------------

The three mutants change registers that are reloaded or cleared before any reader takes them, and no port
differed in the side by side runs of the run record Testbench, mutants and coverage, so we looked for proofs.
The shared-register miter of ``tests/formal/prove_mutant.sh`` must keep the sequence, despread, lane and
regeneration data registers of both designs apart for 17 and 96, and it stayed undecided after 2,400 s for both
(4,019 and 3,802 latches), as the reciprocal survivor of the second draw did. It was not tried on 97.

``tests/formal/taint_miter.py`` builds a smaller miter for a scope with the line ``method taint``. It keeps one
copy of the RTL registers and a taint bit beside each register bit. The mutant's next state and outputs are
computed from the same registers, and a taint bit is set where the two next values differ, or where a tainted
bit reaches the mutant's next value. Muxes pass only the taint of the input that their untainted select picks,
bit by bit, an AND or OR passes a taint only where its other input does not fix the output, and every other
cell taints its whole output from any tainted input. By induction from the common start, an untainted register
bit holds the same value in both designs, so the designs agree at the ports in every cycle while no output is
tainted or differs. The ``keep`` and ``free`` lines work as in the shared miter,
and ABC's signal correspondence (``scorr``) merges the taint bits that always agree before ``pdr`` runs. Clock
gates, the reset synchronizer, the SRAMs and the ``hclk`` registers are modelled as before. The scope keeps the
sequencer, the valid pipelines of the despread, lanes and regeneration, the read pipeline of the residual
buffer and the reset synchronizer, and frees the rest.

.. list-table::
   :header-rows: 1

   * - survivor
     - patch
     - latches (after ``scorr``)
     - result
     - run
   * - 17
     - ``datapath_gate_open``, rst_n held 32 cycles
     - 8,533 (1,166)
     - proved, ``pdr`` 68.3 s
     - 5 min 42 s
   * - 96
     - ``macro_read_reset``
     - 8,507 (757)
     - proved, ``pdr`` 13.8 s
     - 4 min 33 s
   * - 97
     - ``lane_tone_valid``, rst_n held 32 cycles
     - 8,512 (984)
     - proved, ``pdr`` 17.1 s
     - 5 min 2 s
   * - bad input, mutant 94 (caught by ``first_access``)
     - ``product_first_inverted``
     - 8,513 (762)
     - found different at frame 33
     - 4 min 24 s

.. code-block:: text

   datapath_gate_open      Invariant F[54] : 3954 clauses with 0 flops (out of 1166) (cex = 0, ave = 29.62)
                           Property proved.  Time =    68.30 sec
   macro_read_reset        Invariant F[61] : 749 clauses with 0 flops (out of 757) (cex = 0, ave = 23.58)
                           Property proved.  Time =    13.75 sec
   lane_tone_valid         Invariant F[45] : 2046 clauses with 0 flops (out of 984) (cex = 0, ave = 23.10)
                           Property proved.  Time =    17.08 sec
   product_first_inverted  Output 0 of miter "miter" was asserted in frame 33.  Time =     1.81 sec

The first two versions were too coarse, and their traces showed differences that the taint alone made. One
taint bit for a whole register kept the mapped array ``pair_i`` tainted through its fourth word, which is never
written (96), and one taint bit for a whole cell output kept the shift register of the sequence delay in the
regeneration tainted (17). We also made the AND and OR rule precise after reading the clear of
``pass_saturated`` at ``term_first``, which a plain OR of the taints keeps tainted (97). The difference that 97
still showed after that came from a short reset, as described below.

For 96 the reasoning holds as the run record Testbench, mutants and coverage gives it (section Survivors of
the default draw). ``hold_valid`` pulses once after a reset
and loads ``rd_data`` from a hold register, and every read reloads ``rd_data`` before the despread or the
subtraction takes it.

For 17 the first taint proof, without a reset rule, found a difference at frame 35. A compute reset that holds
``compute_rst_n`` low for only two ``clk`` edges, in the middle of a measurement, leaves ``out_valid`` of the
despread set when the reset ends. The RTL then closes the gate, since ``flush`` and the sequencer were reset,
and holds ``lane_valid`` high, while the mutant's open gate lets it fall. The specification asks for ``rst_n``
to stay low for at least 32 ``clk`` cycles (section Minimum lengths), and with that the pipeline drains while
the gate is open. The scope line ``reset_cycles 32`` gives the proof that rule, and the proof then concludes.
Note that the RTL relies on the minimum reset length here. A shorter ``rst_n`` pulse during a measurement can
leave the lanes taking tones after the reset.

For 97 the open gate of lane 5 sets its product and term valid bits in every cycle, so its accumulator and
``pass_saturated`` take a term between passes as well. ``term_first`` clears both at the start of every pass,
and the dump and ``dump_saturated`` take their values at ``sum_ready``, one cycle before the first extra term
counts. The patch changes lane 5 alone, through a parameter of a patched ``corr_lane``. Without a reset rule the
proof found a difference at frame 32 of the same kind as for 17: a compute reset of two edges during a pass lets
the despread hand the lanes the rest of the pass after the reset, with a last tone but no first, so the
accumulator of lane 5 is not cleared before its dump. With ``reset_cycles 32`` the proof concludes.

Figures
-------

The sign-off command was run with ``--only bench,mutants`` on the RTL and bench of commit c2b31b1 (its own
output folder, 8 min on four cores), where the sequence had a bench run of its own. The 13 bench runs passed,
``estimate_peak`` among them. The command's design check allows at most 12 runs, so the sequence now runs at the
end of the ``errors`` run, and the run list is back to 12 (the release 1.1 record gives the bench and mutant
figures on it). The draw counts are unchanged, because no test reaches the four survivors
and the command counts a mutant as equivalent only by its own proof.

.. list-table::
   :header-rows: 1

   * - run
     - all modules (bar 85%)
     - control (bar 70%)
   * - default draw, before (commit 8f972ca)
     - 28 of 30
     - 18 of 20
   * - default draw, after (commit c2b31b1)
     - 28 of 30
     - 18 of 20

``make mutant-proofs`` now runs ``datapath_gate_open``, ``macro_read_reset`` and ``lane_tone_valid`` with the
earlier proofs, requires both bad inputs (``stage_q_select`` and ``product_first_inverted``) to be found
different, and runs the estimate bound for 16-bit tones (pass) and 17-bit tones (must fail).

What stayed open
----------------

- The patches are transcriptions of the draw's report into RTL, checked against it by reading. Lane 5 alone is
  changed for 97 through a parameter of a patched copy of ``corr_lane``.
- The proofs of 17 and 97 hold for compute resets of the specified length only. With shorter ones the taint
  reaches the ports in both, and whether a port value then differs was not examined.
- The estimate bound rests on the specified numerics. The RTL's agreement with them comes from the bench, not
  from a proof, and the tap estimate clamp is left open by the bound at M = 408 with three kept taps.
- Each new proof, bad input and bound was run on its own with the commands that ``make mutant-proofs`` uses.
  The target as a whole was started on commit bb28127, before ``lane_tone_valid`` joined it.
