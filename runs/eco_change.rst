Change stage of release 1.3
===========================

The change in metal (``eco/metal_change.tcl``, specification, section Release 1.3 change) was brought up on the
working build of release 1.2, whose routed DEF and GDS ``make`` first compared with ``runs/release_1_2.sha256``.
These runs decided how the stage holds the other wiring and which spares it takes. Each ran the stage, the
splice, the extraction and the flow's routed timing reports at SS, TT and FF; the later ones also the sign-off
command on the changed layout with ``--only`` and the project's checks. The stage's session takes about 12
seconds, of which the router needs 5 for the changed nets, and the whole ``make eco`` about 3 minutes.

Held wiring
-----------

The router moves neighbours and clock trunks when it routes incrementally, so the stage turns every net that the
change does not touch into special wiring made of its own shapes and vias, which the router keeps and routes
around, and routes only the changed nets. The splice then takes only those nets' entries from the session's DEF
into the released DEF, and fails if the session's cells, pins or vias differ from the release or if it routed
any other net. The first run held 67,668 nets, routed the 52 nets that needed wires in 837 um, and left only the
72 markers at the tone pins that the release 1.2 route also left. The sign-off command's frozen check passed on
every layer with only the changed nets excepted:

.. code-block:: text

    PASS  frozen       26 of 26 items passed, 250 s
            note: layer/M2: frozen.except allows 57 changes
            note: layer/M7: frozen.except allows 5 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 57

Hold at the new mask bit
------------------------

The first layout took ``ahb_hwdata[5]`` from its port buffer straight into the AO22 of the held mask bit. The
routed report at FF gave the worst hold of the block on that path:

.. code-block:: text

    ahb_hwdata[5] (in) -> input3619/Y -> spare_bus0_ao22_0/Y -> spare_bus0_flop_0/D     0.5 slack (MET)

Bits 0 to 4 of the mask have two hold buffers on the same path. A spare BUFx2 of the bus cluster now delays the
port's net, and the path has 10.6 ps at FF, so the block's worst hold is again release 1.2's.

Revision bits and the timing model
----------------------------------

ID bit 24 was first made by tying the ID input of its NAND to the cluster's tie-high cell. Every sign-off item
that ran passed, but the view check failed at SS:

.. code-block:: text

    SS FAIL model_timing: 836 port times against flat timing, 4 of them reset bounds: optimistic by at most
    1.24 ps (limit 1.0) at {ahb_hrdata[24]} {hclk ^} rise min

The timing model takes the NAND's arc without the held input's state and reads the port's earliest output 1.2 ps
early. Bit 24 now goes through a spare INVx2 from its read multiplexer, and the NAND is left without a load, as are
the gates that drove the buffers of bits 5 and 25 before. The check then passed at every corner, optimistic by at
most 0.21 ps.

The start hash stopped a wrong start
------------------------------------

The first make rule for the patched RTL's synthesis set the RTL file list for its target, and make passed it on to
the target's prerequisites, so one ``make`` rebuilt release 1.2's layout from the patched RTL. The start check of
the change stage then failed on both files and the change did not start:

.. code-block:: text

    place/13_eco.def: FAILED
    final/cli_rsrp.gds: FAILED

The rule now keeps the list to its own target (``private``), the layout was rebuilt from the frozen RTL in 4
minutes, and both hashes matched again.

Result on the working build
---------------------------

The changed layout against release 1.2, from the sign-off command's ``--only`` runs on the working build at
commit 68530d5's change stage, against release 1.2's release run (the release figures are in the run record of
release 1.3). The port-register skew and the clock skew count the five new flops among the registers:

=================================  ===============  ===============
figure                             release 1.2      changed layout
=================================  ===============  ===============
setup at SS, TT, FF (ps)           +44.6, +226.6,   +44.6, +226.6,
                                   +277.4           +277.4
hold at SS, TT, FF (ps)            +22.6, +13.2,    +22.6, +13.2,
                                   +7.4             +7.4
port-register skew (ps)            17.8             17.9
clock skew, latency (ps)           26.6, 244.0      27.3, 244.0
clock slew at register pins (ps)   32.7             32.7
new nets' worst transition at SS                    109.3 of 320 (ps)
masks that differ                                   M2 to M7, V1 to V6
=================================  ===============  ===============

The equivalence proof of the changed netlist against the synthesized patched RTL passed register by register,
with the five used flops named as the registers they hold (``eco/name_registers.py``), and the sign-off
command's own equiv and rtl checks passed without that help. Not run here: the whole sign-off in one run, which
the release record gives.
