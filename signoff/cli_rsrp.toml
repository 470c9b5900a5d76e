include = ["signoff/cli_rsrp.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/synth/cli_rsrp.v"
def = "build/place/13_eco.def"
gds = "build/final/cli_rsrp.gds"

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
        "u_profile_store.u_read_handshake.acknowledge", "u_profile_store.u_read_handshake.request"]
reason = "two-flop synchronizers: sticky status flags, Gray-coded symbol and tag counts, and the request and acknowledge levels of the commit, clear and profile-read handshakes"

[[crossing]]
scheme = "reset"
from = ["u_compute_reset.stage[1]", "u_fabric_reset.stage[1]", "u_config_regs.u_fabric_reset_sync.q"]
reason = "each domain's synchronized reset reaches the other domain through a two-flop level synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.pend_*", "u_config_regs.u_clear_handshake.held_data", "u_profile_store.u_read_handshake.held_data",
        "u_profile_store.read_hold"]
reason = "held data of a four-phase handshake: the pending configuration, the clear mask, the profile entry address and the entry read are loaded only after the synchronized request or acknowledge shows them frozen"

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
