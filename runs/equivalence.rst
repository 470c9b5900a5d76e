Equivalence of the placed netlist
=================================

CI proves the placed netlist (after scan swap and stitching, with ``scan_en`` held at 0 and the scan outputs
left out) equal to the RTL, register by register. At eight lanes the proof ended inconclusive, with registers
that had no partner. Three causes were found, in order of effect.

- The kit's flops with only a QN pin keep the inverse of D as their state in Liberty, while synthesis keeps
  the RTL's value at D, so every register looked like its partner's complement. Even a 12-flop design failed
  this way. The equivalence job now reads copies of the sequential libraries, written at run time into its own
  folder, in which those flops name the other state variable as their state. Their pin functions are the
  kit's. The peak unit alone went from inconclusive to a pass in 14 s with this change.
- Reads past the end of tables and small arrays gave an unknown value in the reference, which a
  register-by-register proof cannot decide. The RTL now clamps those indexes (119 cells at six lanes).
- Synthesis removed 35 register bits that drive no output (the sequence generator's valid and first chain and
  the low bits of its angle product, ``rd_valid`` of the residual buffer, unused bits of ``field_ncs``,
  ``product_high`` and ``stage_pass``, the data register of the commit handshake). They are gone from the RTL,
  and synthesis now removes none.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Verdict
     - Wall time
   * - eight lanes, commit c97185b
     - placed
     - inconclusive (exit 2), unmatched registers
     - 44 min without an answer in a free mode
   * - six lanes, commit 5ca86ba
     - synthesized
     - equivalent (exit 0), strict mode
     - 311 s on 4 threads
   * - six lanes, commit 5ca86ba
     - placed
     - equivalent (exit 0), strict mode
     - 332 s on 4 threads
   * - six lanes, commit 843f30a, CI
     - placed
     - equivalent (exit 0), strict mode
     - part of an 11 min CI run on 8 threads

The proof still assumes two things, which its verdict names: ``scan_en`` held at 0, and no check of glitches on
clocks and resets, since the two clocks are asynchronous (crossings are judged by the sign-off command's
crossings check, not here). All 8,832 register pairs, 100 outputs and 418 SRAM pins are compared.
