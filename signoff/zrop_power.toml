# zrop power on other workloads, for either revision

include = "signoff/zrop.limits.toml"
design = "design.json"
name = "zrop_power"

# Layout folder, core clock period and the run whose activity gives power;
# -D layout=build/zrop/eco -D period_ps=869 -D workload="..." for the ECO
[vars]
layout = "build/zrop/final"
period_ps = "909"
workload = "test=overdraw"

# Synthesized netlist, and the routed layout and GDS of the revision
[files]
synth = "build/zrop/synth/zrop.v"
def = "$layout/zrop.def"
gds = "$layout/zrop.gds"

# Timing modes at the revision's core clock
[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]
vars = { ZROP_CLK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]
vars = { ZROP_CLK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "capture"
sdc = ["constraints/zrop_capture.sdc"]
vars = { ZROP_CLK_PERIOD_PS = "$period_ps" }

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

# Power of the chosen run. It must be a run of the bench in design.json,
# or plusargs for that bench: the power check refuses a run of an
# [[extra_bench]], so the idle bench cannot be measured here.
[power]
workload = "$workload"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"
