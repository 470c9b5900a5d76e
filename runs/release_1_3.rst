Release 1.3
===========

Release 1.3 adds ERRORS[5] (ingress held) and raises ID[31:24] to 0x02, made in metal from 24 spare cells of the
release 1.2 layout (specification, section Release 1.3 change). Two runs, each on a clean clone with an empty
build folder, rebuilt release 1.2 from its frozen RTL and scripts to the GDS, found its routed DEF and GDS equal to
``runs/release_1_2.sha256``, signed it off, made the change in metal on that DEF and signed off the changed layout
as a level of its own, each in both modes at SS, TT and FF, with the project's own checks of both levels:

- ``make signoff RECORD=1`` on commit c8754e6, which added release 1.3's figures to ``runs/signoff.csv`` and left
  release 1.2's as they were;
- ``make signoff RELEASE=1`` on commit b68bf51, which adds only that record to c8754e6.

The record run took 121 minutes and passed every part. Under the release bars the sign-off command found both
levels' figures equal to that record:

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cli_rsrp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       26 of 26 items passed, 481 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cli_rsrp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run took 125 minutes. Every own check of both levels passed again in it, with the same lines as the
record run below (the mask comparison gave the same table, and all 42 mutants of the new lines were caught).

Both clones and the working build wrote the same routed DEF and GDS at both levels. Release 1.2 as rebuilt
matched ``runs/release_1_2.sha256``, and the changed layout's files are ``runs/release_1_3.sha256``:

.. code-block:: text

    1c566a3da06b75464ead8ffbf8e7736feade19541daa0af61705c46286881a70  eco/cli_rsrp_eco.def
    617bb417e914989b9a951d6095774c043c2d7215e28b9d9919b4be5b002fe889  eco/cli_rsrp_eco.gds

``make check-eco-release`` checks a build against them. The release run's
``build/eco/views/cli_rsrp_routed.def.gz`` (SHA-256 ``8c358754...``, 10.3 MB) is the released DEF of 1.3. Like
release 1.2's, it is not committed, and ships with the views.

Sign-off of the changed layout
------------------------------

The verdict of the record run on the changed layout (``signoff/cli_rsrp_eco.toml``), in the order the checks
ended:

.. code-block:: text

    PASS  frozen       26 of 26 items passed, 407 s
    PASS  equiv        6 of 6 items passed, 451 s
    PASS  lvs          7 of 7 items passed, 557 s
    PASS  routing      6 of 6 items passed, 688 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1274 s
    PASS  rtl          7 of 7 items passed, 1866 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS cli_rsrp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the changed DEF with the release 1.2 DEF of the same build: ports, pins and pin order,
outline, placement, base layers (cells and fill in the same places) and the clock tree's cells, places and sinks
are unchanged, and on every layer from M1 to M9 and every via layer only the 57 changed nets differ. Its figures
are the change's own goals:

=================  ======
figure             result
=================  ======
cells added        0
cells removed      0
cells resized      0
cells moved        0
nets rerouted      57
=================  ======

The equiv check compared the changed netlist with the synthesized patched RTL and the rtl check with the patched
RTL, with the spare flops under their spare names. The crossings check took ``spare_bus0_flop_3``
(``error_flags[5]``) as a synchronizer source into ``spare_bus0_flop_2`` and ``spare_bus0_flop_1``, and
``spare_bus0_flop_0`` (the held mask bit) as held data, as the existing ones are listed. The bench, gatesim and
mutants checks ran the revision 1.3 bench (``eco/design.json``), whose ``errors`` run sets ERRORS[5], clears it,
sets and clears it in one cycle, keeps it through ``hresetn`` and reads it 0 from the first cycle after ``rst_n``
alone, on the RTL, the synthesized netlist and the changed netlist.

Against release 1.2
-------------------

Both levels of the same run, release 1.2 as rebuilt and signed off in it:

=======================================  ====================  ====================
figure                                   release 1.2           release 1.3
=======================================  ====================  ====================
setup, func, SS / TT / FF (ps)           +44.6 / +226.6 /      +44.6 / +226.6 /
                                         +277.4                +277.4
setup, shift, SS (ps)                    +713.0                +713.0
hold, both modes, SS / TT / FF (ps)      +22.6 / +13.2 / +7.4  +22.6 / +13.2 / +7.4
port-register skew (ps)                  17.8                  17.9
clock skew, latency (ps)                 26.6, 244.0           27.3, 244.0
clock slew, register pins (ps)           32.7                  32.7
power at TT (mW)                         57.19                 57.20
clock power, leakage (mW)                2.796, 1.259          2.797, 1.259
IR drop, worst rail                      2.66%                 2.66%
cell area (um2)                          9,040.7               9,040.7
wire (um)                                392,166               392,539
placed cells                             62,549                62,549
timed endpoints                          36,350                36,370
=======================================  ====================  ====================

The port-register skew and the clock skew count the five new flops among the registers, three of them port
registers picked by their clock arrival. The clock trees are the release's, cell for cell and wire for wire. The
nets of the used spares reach at most 109.3 ps of the 320 ps transition limit at SS (78.1 at TT, 69.3 at FF;
``make eco-report``), and every path of the change has positive slack at SS, TT and FF in both modes, among them
(setup and hold slack in ps, the input and output budgets included):

.. code-block:: text

    SS func path tone ports to held_err: max 441.7, min 42.2
    SS func path held_err to error_flags[5]: max 671.7, min 195.8
    SS func path clear bit to error_flags[5]: max 834.5, min none
    SS func path hwdata[5] to the clear bit: max 1249.1, min 35.0
    SS func path error_flags[5] to the first stage: max 876.0, min none
    SS func path last stage to ahb_hrdata[5]: max 1225.3, min 103.4
    FF func path hwdata[5] to the clear bit: max 1305.5, min 10.7

The clear bit and the flag cross between the clocks under the constraints' 1 ns bound, which is why they have no
hold figure.

Masks
-----

``make eco-masks`` compared the GDS of release 1.2 and 1.3 layer by layer on the flattened top cell. The change
remakes 12 masks, M2 to M7 and V1 to V6. Every base layer, M1, V7, M8, V8, M9 and the pin and boundary layers are
equal:

.. code-block:: text

    20/0     M2 drawing            289759    289808 differs  22.5132 um2 277 polygons
    70/0     M7 drawing              2379      2386 differs  89.3594 um2 19 polygons
    75/0     V7 drawing             29841     29841 same     0.0000 um2 0 polygons
    layers that differ: 12: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, ...

Project checks
--------------

Every own check of both levels passed in the record run, each bad input failing for its reason. For the changed
layout, the equivalence checker proved the changed netlist equal to the synthesized patched RTL, strictly and
register by register with ``scan_en`` held at 0 (its verdict line is in ``tools/logs/eco_equivalence.txt``).
The other checks' first lines:

.. code-block:: text

    PASS used: 24 used spares connected, their outputs read, 5 flops in chains 2, 12, 15, 15, 15 ...
    reach left: 834 unused spares, worst flop 46.06 um, inv buf 40.18 um, two input 37.83 um, complex
        38.48 um, clk registers 46.06 um, hclk registers 51.89 um; flop, clk registers, hclk registers over 45 um
    spare check: PASS
    PASS used_spares: 24 listed spares in place as the spare list has them, 5 flops on chains 2, 12, 15, 15, 15
    floorplan check: all passed
    scan shift: PASS
    reset xcheck: PASS
    SS PASS model_timing: 836 port times against flat timing ... optimistic by at most 0.21 ps (limit 1.0)
    lef: PASS (header, 228 pins and the obstructions equal)
    PASS clock_slew SS func clk: 9265 pins (724 tree, 24 gate, 8517 sink, 0 data), limit 60 ps
    layers that differ: 12: 20/0 M2 drawing, 21/0 V1 drawing, ... 70/0 M7 drawing
    eco mutants: PASS, all 42 mutants caught, the unmutated copy passes 12 runs

The bad inputs of the used list (a used flop left off it, unused spares listed, a wrong chain, a list that cannot
be read) failed the spare check, the floorplan check and the shift simulation, and the earlier bad inputs of
release 1.2 still failed. The reach bound of 45 um holds for the spares as inserted (worst 41.2 um); the reach
left is a figure only. The abstract equals release 1.2's pin for pin, and one with a rectangle moved failed.

Not done in these runs
----------------------

- drc ran on the default draw of 62 windows in each sign-off run, and passed. The 41 seeded draws of ``make
  eco-drc-draws`` ran on the working build's GDS, the same file as these runs', not in the clean clones. All
  passed, and together they cover all 258 windows of the L; 16 had run when this record was first written, and
  the target ran end to end at commit 5ab61c0 (run ``drc_coverage``, section Release 1.3).
- A metal-only change on a database from another tool version was not tried: the change starts only from a
  rebuild that matches the release hashes.
