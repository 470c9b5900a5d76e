include = ["signoff/cli_rsrp.limits.toml", "signoff/feed_points.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/cli_rsrp.v"
def = "build/eco/cli_rsrp_eco.def"
gds = "build/eco/cli_rsrp_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMS
# The kit's SRAM views have one timing corner, so the constraints give them the derate of a typical-only view.
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
         "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave takes alike, and no register has a writable bit in hwdata[15:10] or [30:26] (interface description, register map)"

# CLOCK CROSSINGS
# The schemes of the specification's section on clocks and crossings.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.act_valid", "u_config_regs.busy", "u_config_regs.error_flags", "u_config_regs.symbol_gray",
        "u_config_regs.tag_gray", "u_config_regs.u_clear_handshake.acknowledge", "u_config_regs.u_clear_handshake.request",
        "u_config_regs.u_commit_handshake.acknowledge", "u_config_regs.u_commit_handshake.request",
        "u_profile_store.u_read_handshake.acknowledge", "u_profile_store.u_read_handshake.request",
        "spare_bus0_flop_3"]
reason = "two-flop synchronizers: sticky status flags (ERRORS[5] in spare_bus0_flop_3, into spare_bus0_flop_2 and spare_bus0_flop_1), Gray-coded symbol and tag counts, and the request and acknowledge levels of the commit, clear and profile-read handshakes"

[[crossing]]
scheme = "reset"
from = ["u_compute_reset.stage[1]", "u_fabric_reset.stage[1]", "u_config_regs.u_fabric_reset_sync.q"]
reason = "each domain's synchronized reset reaches the other domain through a two-flop level synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.pend_*", "u_config_regs.u_clear_handshake.held_data", "u_profile_store.u_read_handshake.held_data",
        "u_profile_store.read_hold", "spare_bus0_flop_0"]
reason = "held data of a four-phase handshake: the pending configuration, the clear mask (bit 5 in spare_bus0_flop_0), the profile entry address and the entry read are loaded only after the synchronized request or acknowledge shows them frozen"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously: each reaches its domain's reset synchronizer, the other domain's two-flop level synchronizer, and the gates that force tone_ready, rpt_valid, ahb_hreadyout and ahb_hresp; hresetn also clears the AHB front end, whose release it times to hclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode scan_mode holds every synchronized reset inactive, and the raw resets reach only the synchronizers' clears, the output gates and, for hresetn, the asynchronous clears of the AHB front end's flops, which take no scan data"

# METAL-ONLY CHANGE
# Release 1.3 is release 1.2's routed layout with ERRORS[5] and the new ID made from its spare cells. Every cell,
# pin and base layer stays as released, and every wire and via but those of the nets that the change touches.
[frozen]
start = "build/place/13_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = [
    # nets that the change adds
    "eco_*",
    # register outputs, port buffers, decodes and reset branches that the new gates read
    "_008564_", "_008565_", "_008684_", "net3677", "net3679", "net3452", "_018105_", "_030862_", "_030863_", "net3619",
    "net4316", "_036180_", "_046978_", "_054423_", "_054716_", "_054747_",
    # inputs of the ahb_hrdata[5], [24] and [25] port buffers, which move to the new read gates
    "net3696", "net3697", "net3707",
    # scan: QN of the chain flop ahead of each new flop, and the scan enable branches that the new flops join
    "_003823_", "_008619_", "_008714_", "net3315", "net3419", "net3569",
    # tie nets that gave up the inputs of the used spares
    "spare_bus0_low0", "spare_bus0_low1", "spare_bus0_low2", "spare_bus0_low3", "spare_hub0_low0",
    "spare_ingress0_low0", "spare_ingress0_low1", "spare_ingress0_low2",
]
reason = "the nets whose pins the change connects or disconnects, routed again with every other wire held (specification, section Spare cells)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
