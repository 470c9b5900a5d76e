include = "signoff/cli_rsrp.limits.toml"
design = "design.json"

# The placed DEF stands in until the layout is routed.
[files]
synth = "build/synth/cli_rsrp.v"
def = "build/place/9_placed.def"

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
reason = "in test mode scan_mode holds every synchronized reset inactive, and the raw resets reach only the synchronizers' clears and the output gates"
