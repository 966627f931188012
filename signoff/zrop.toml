# zrop sign-off configuration

include = "signoff/zrop.limits.toml"
design = "design.json"

# The placed layout stands in until the routed database and GDS exist
[files]
synth = "build/zrop/synth/zrop.v"
def = "build/zrop/place/zrop.def"
gds = "build/zrop/final/zrop.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zrop_capture.sdc"]

# Register files, with a typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# Inputs that the register map leaves unread
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the AXI slave ignores address bits [1:0], as the interface specification says"

[[allow]]
what = "unread_input"
names = ["axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a writable bit above bit 27"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released by a two-register synchronizer in each clock domain that they reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "the synchronizers hold no scan cell and have no test bypass, so the scan modes keep the functional structure"
