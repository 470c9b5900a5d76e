First whole sign-off
====================

The sign-off command ran in full on the routed layout twice: first on the route of commit ea5858a, with the
routed DEF, the GDS and the feed points given in a scratch configuration, and then as ``make signoff RECORD=1``
on the tree of commit 054410c (commit 1c05bc0 with the pending list emptied), which rebuilt every stage from the
RTL to the GDS. Both runs time both modes (func and shift)
at SS, TT and FF on extracted parasitics.

First run
---------

Twenty-five checks passed. Four failed:

.. code-block:: text

    FAIL  structure    5 of 6 items passed, 46 s
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0],
            ahb_hwdata[10], ahb_hwdata[11], ahb_hwdata[12], ahb_hwdata[13] and 7 more
    FAIL  crossings    3 of 4 items passed, 163 s
            fail unlisted/func: 432 crossings with no [[crossing]] entry: u_compute_reset.stage[1] (clk) to
            u_config_regs.u_compute_reset_sync.meta (hclk), ...
    FAIL  ir           0 of 2 items passed, 878 s
            fail drop/VDD: 4.0147 % (at most 3), 28.1 mV at u_profile_store.u_sram.u_macro (9.44, 155.52)
            fail drop/VSS: 3.2231 % (at most 3), 22.6 mV at u_residual_buffer.u_set0_bank2.u_macro (60.232, 115.824)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trial_full: run once with --record, and commit it

- **structure.** The twelve inputs are ``ahb_htrans[0]``, which only tells SEQ from NONSEQ, and the write data
  bits [15:10] and [30:26], where no register has a writable bit. They are listed under ``[[allow]]`` with that
  reason.
- **crossings.** The configuration named only the two raw resets. The synchronizers, the reset synchronizers'
  crossings and the held data of the three four-phase handshakes are now listed by scheme. The held data
  (pending configuration, clear mask, profile address and the entry read) are ``qualified``, and the command
  verified each against its listed synchronizer.
- **ir.** The drop was highest far from the landings along the thin M9 straps. With M9's resistance set near
  zero in the command's own drop script, VDD fell from 4.15% to 1.83%, so M9 carried over half of it. The east
  arm above its last VSS M8 strap was fed through M5 alone. Halving the M8 and M9 pitch to 10.8 um gave 2.55% and
  2.64%. Moving the landing rows in 5 um steps over ten positions gave 1.91% to 2.72% on VDD and 1.97% to 2.89% on
  VSS, so the result does not rest on where the rows fall. Neither M9 at its widest (2.0 um) nor a denser M9
  alone passed (4.7% and 3.95% on VSS).
- **record.** The scratch configuration had no row, as expected.

Second run
----------

``make signoff RECORD=1`` took 25 minutes, of which the sign-off command took 21. The verdict:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 512 s
    PASS  ir           2 of 2 items passed, 730 s
            pass drop/VDD: 2.5453 % (at most 3), 17.8 mV at u_profile_store.u_sram.u_macro (9.44, 155.52)
            pass drop/VSS: 2.6406 % (at most 3), 18.5 mV at sram_clock3999 (144.234, 91.26)
    PASS  drc          3 of 3 items passed, 593 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1250 s
            note: not a full proof: 1482 of 26975 compare points rest on 20000 random cycles
    SIGNOFF PASS cli_rsrp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the routed netlist: the floorplan and scan check (and its bad input
failed), the scan shift through all 16 chains, the four-state reset check (and its bad input failed), and the
equivalence proof of ``13_eco.v`` against the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +47.7 ps
     - +195.3 ps
     - +252.9 ps
   * - setup WNS, shift
     - +708.4 ps
     - +798.7 ps
     - +845.9 ps
   * - hold WNS, func and shift
     - +21.0 ps
     - +11.5 ps
     - +7.0 ps
   * - ``clk`` mean register arrival
     - 248.6 ps
     - 184.2 ps
     - 147.8 ps
   * - ``clk`` port registers, furthest from the mean
     - 9.1 ps
     - 6.9 ps
     - 5.5 ps

Other figures of the run: clock-pin slew 24.1 ps at TT (limit 60), clock skew 16.0 ps, 61,632 placed cells
(55,862 logic cells from synthesis, 8,819 registers), 404.6 mm of signal wire with 621,515 vias, no router
marker, drc 0 markers in the rules that stock blocks keep (30,139 in the 15 rules they break), and power
57.4 mW at TT on the workload (macros 38.5 mW, internal 35.0, switching 7.6, leakage 1.3, clock 3.1). Bench
coverage reached 99.1% of lines and 96.8% of branches; the mutant draw of this run caught 93% and 90% (control).

Caveats
-------

- Every figure that touches an SRAM rests on the abstract views: their timing is typical only (with the wider
  derate of a typical-only view) and their power is an estimate. The command adds the budgeted 1.5 mW per SRAM
  to the power that the SRAM's Liberty already states (about 2.8 mW), so each SRAM counts as about 4.3 mW, more
  than the budget.
- drc runs on 58 of the 289 windows of 10 um that a seed draws. After the run, ``--only drc`` with seeds 2, 3,
  4 and 5 on the same GDS also passed (28,032, 31,044, 27,926 and 28,748 markers in the rules that stock blocks
  break). The windows of the five draws overlap, and how many of the 289 they cover together was not counted.
- The rtl check rests 1,482 of 26,975 compare points on random simulation. The equivalence of files.synth with
  the routed netlist (equiv) and the project's own proof of the routed netlist against the RTL are full proofs.
- The command's ``die_area_um2`` and ``core_area_um2`` are those of the bounding boxes (27,564 and 26,851 um2).
  The L itself has 22,597 um2 of die.
