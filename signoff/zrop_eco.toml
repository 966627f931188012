# zrop sign-off configuration of the 869 ps revision

include = "signoff/zrop.limits.toml"
design = "design.json"
name = "zrop_eco"

# Folder of the ECO's database; -D eco=FOLDER judges a single round
[vars]
eco = "build/zrop/eco"

# Synthesized netlist, and the routed layout and GDS after the timing ECO
[files]
synth = "build/zrop/synth/zrop.v"
def = "$eco/zrop.def"
gds = "$eco/zrop.gds"

# Timing modes, with the core clock at 869 ps
[[mode]]
name = "func"
sdc = ["constraints/zrop_func.sdc"]
vars = { ZROP_CLK_PERIOD_PS = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/zrop_shift.sdc"]
vars = { ZROP_CLK_PERIOD_PS = "869" }

[[mode]]
name = "capture"
sdc = ["constraints/zrop_capture.sdc"]
vars = { ZROP_CLK_PERIOD_PS = "869" }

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

# Power on the workload, run at 869 ps, and the supply bumps for the
# IR-drop check. The chip's bumps are taken to stand 43.2 um apart on each
# rail, VDD and VSS in a checkerboard, each a 16 um pad on the Pad layer that
# joins, through V9, every M9 strap of its net whose centre line lies under
# it, at five points on each. The block's own M9 pins would otherwise feed
# every strap along its whole length. Written by scripts/bump_sources.py
# from the layout's M9 straps; make check-bumps compares them.
[power]
workload = "test=workload +period_ns=0.869"
sources.VDD = [
  ["M9", 24.16, 13.6], ["M9", 24.16, 16.8], ["M9", 24.16, 20], ["M9", 24.16, 23.2], ["M9", 24.16, 26.4],
  ["M9", 27.76, 13.6], ["M9", 27.76, 16.8], ["M9", 27.76, 20], ["M9", 27.76, 23.2], ["M9", 27.76, 26.4],
  ["M9", 31.36, 13.6], ["M9", 31.36, 16.8], ["M9", 31.36, 20], ["M9", 31.36, 23.2], ["M9", 31.36, 26.4],
  ["M9", 34.96, 13.6], ["M9", 34.96, 16.8], ["M9", 34.96, 20], ["M9", 34.96, 23.2], ["M9", 34.96, 26.4],
  ["M9", 38.56, 13.6], ["M9", 38.56, 16.8], ["M9", 38.56, 20], ["M9", 38.56, 23.2], ["M9", 38.56, 26.4],
  ["M9", 24.16, 56.8], ["M9", 24.16, 60], ["M9", 24.16, 63.2], ["M9", 24.16, 66.4], ["M9", 24.16, 69.6],
  ["M9", 27.76, 56.8], ["M9", 27.76, 60], ["M9", 27.76, 63.2], ["M9", 27.76, 66.4], ["M9", 27.76, 69.6],
  ["M9", 31.36, 56.8], ["M9", 31.36, 60], ["M9", 31.36, 63.2], ["M9", 31.36, 66.4], ["M9", 31.36, 69.6],
  ["M9", 34.96, 56.8], ["M9", 34.96, 60], ["M9", 34.96, 63.2], ["M9", 34.96, 66.4], ["M9", 34.96, 69.6],
  ["M9", 38.56, 56.8], ["M9", 38.56, 60], ["M9", 38.56, 63.2], ["M9", 38.56, 66.4], ["M9", 38.56, 69.6],
  ["M9", 24.16, 100], ["M9", 24.16, 103.2], ["M9", 24.16, 106.4], ["M9", 24.16, 109.6], ["M9", 24.16, 112.8],
  ["M9", 27.76, 100], ["M9", 27.76, 103.2], ["M9", 27.76, 106.4], ["M9", 27.76, 109.6], ["M9", 27.76, 112.8],
  ["M9", 31.36, 100], ["M9", 31.36, 103.2], ["M9", 31.36, 106.4], ["M9", 31.36, 109.6], ["M9", 31.36, 112.8],
  ["M9", 34.96, 100], ["M9", 34.96, 103.2], ["M9", 34.96, 106.4], ["M9", 34.96, 109.6], ["M9", 34.96, 112.8],
  ["M9", 38.56, 100], ["M9", 38.56, 103.2], ["M9", 38.56, 106.4], ["M9", 38.56, 109.6], ["M9", 38.56, 112.8],
  ["M9", 67.36, 13.6], ["M9", 67.36, 16.8], ["M9", 67.36, 20], ["M9", 67.36, 23.2], ["M9", 67.36, 26.4],
  ["M9", 70.96, 13.6], ["M9", 70.96, 16.8], ["M9", 70.96, 20], ["M9", 70.96, 23.2], ["M9", 70.96, 26.4],
  ["M9", 74.56, 13.6], ["M9", 74.56, 16.8], ["M9", 74.56, 20], ["M9", 74.56, 23.2], ["M9", 74.56, 26.4],
  ["M9", 78.16, 13.6], ["M9", 78.16, 16.8], ["M9", 78.16, 20], ["M9", 78.16, 23.2], ["M9", 78.16, 26.4],
  ["M9", 81.76, 13.6], ["M9", 81.76, 16.8], ["M9", 81.76, 20], ["M9", 81.76, 23.2], ["M9", 81.76, 26.4],
  ["M9", 67.36, 56.8], ["M9", 67.36, 60], ["M9", 67.36, 63.2], ["M9", 67.36, 66.4], ["M9", 67.36, 69.6],
  ["M9", 70.96, 56.8], ["M9", 70.96, 60], ["M9", 70.96, 63.2], ["M9", 70.96, 66.4], ["M9", 70.96, 69.6],
  ["M9", 74.56, 56.8], ["M9", 74.56, 60], ["M9", 74.56, 63.2], ["M9", 74.56, 66.4], ["M9", 74.56, 69.6],
  ["M9", 78.16, 56.8], ["M9", 78.16, 60], ["M9", 78.16, 63.2], ["M9", 78.16, 66.4], ["M9", 78.16, 69.6],
  ["M9", 81.76, 56.8], ["M9", 81.76, 60], ["M9", 81.76, 63.2], ["M9", 81.76, 66.4], ["M9", 81.76, 69.6],
  ["M9", 67.36, 100], ["M9", 67.36, 103.2], ["M9", 67.36, 106.4], ["M9", 67.36, 109.6], ["M9", 67.36, 112.8],
  ["M9", 70.96, 100], ["M9", 70.96, 103.2], ["M9", 70.96, 106.4], ["M9", 70.96, 109.6], ["M9", 70.96, 112.8],
  ["M9", 74.56, 100], ["M9", 74.56, 103.2], ["M9", 74.56, 106.4], ["M9", 74.56, 109.6], ["M9", 74.56, 112.8],
  ["M9", 78.16, 100], ["M9", 78.16, 103.2], ["M9", 78.16, 106.4], ["M9", 78.16, 109.6], ["M9", 78.16, 112.8],
  ["M9", 81.76, 100], ["M9", 81.76, 103.2], ["M9", 81.76, 106.4], ["M9", 81.76, 109.6], ["M9", 81.76, 112.8],
  ["M9", 110.56, 13.6], ["M9", 110.56, 16.8], ["M9", 110.56, 20], ["M9", 110.56, 23.2], ["M9", 110.56, 26.4],
  ["M9", 114.16, 13.6], ["M9", 114.16, 16.8], ["M9", 114.16, 20], ["M9", 114.16, 23.2], ["M9", 114.16, 26.4],
  ["M9", 117.76, 13.6], ["M9", 117.76, 16.8], ["M9", 117.76, 20], ["M9", 117.76, 23.2], ["M9", 117.76, 26.4],
  ["M9", 121.36, 13.6], ["M9", 121.36, 16.8], ["M9", 121.36, 20], ["M9", 121.36, 23.2], ["M9", 121.36, 26.4],
  ["M9", 124.96, 13.6], ["M9", 124.96, 16.8], ["M9", 124.96, 20], ["M9", 124.96, 23.2], ["M9", 124.96, 26.4],
  ["M9", 110.56, 56.8], ["M9", 110.56, 60], ["M9", 110.56, 63.2], ["M9", 110.56, 66.4], ["M9", 110.56, 69.6],
  ["M9", 114.16, 56.8], ["M9", 114.16, 60], ["M9", 114.16, 63.2], ["M9", 114.16, 66.4], ["M9", 114.16, 69.6],
  ["M9", 117.76, 56.8], ["M9", 117.76, 60], ["M9", 117.76, 63.2], ["M9", 117.76, 66.4], ["M9", 117.76, 69.6],
  ["M9", 121.36, 56.8], ["M9", 121.36, 60], ["M9", 121.36, 63.2], ["M9", 121.36, 66.4], ["M9", 121.36, 69.6],
  ["M9", 124.96, 56.8], ["M9", 124.96, 60], ["M9", 124.96, 63.2], ["M9", 124.96, 66.4], ["M9", 124.96, 69.6],
  ["M9", 110.56, 100], ["M9", 110.56, 103.2], ["M9", 110.56, 106.4], ["M9", 110.56, 109.6], ["M9", 110.56, 112.8],
  ["M9", 114.16, 100], ["M9", 114.16, 103.2], ["M9", 114.16, 106.4], ["M9", 114.16, 109.6], ["M9", 114.16, 112.8],
  ["M9", 117.76, 100], ["M9", 117.76, 103.2], ["M9", 117.76, 106.4], ["M9", 117.76, 109.6], ["M9", 117.76, 112.8],
  ["M9", 121.36, 100], ["M9", 121.36, 103.2], ["M9", 121.36, 106.4], ["M9", 121.36, 109.6], ["M9", 121.36, 112.8],
  ["M9", 124.96, 100], ["M9", 124.96, 103.2], ["M9", 124.96, 106.4], ["M9", 124.96, 109.6], ["M9", 124.96, 112.8],
  ["M9", 153.76, 13.6], ["M9", 153.76, 16.8], ["M9", 153.76, 20], ["M9", 153.76, 23.2], ["M9", 153.76, 26.4],
  ["M9", 157.36, 13.6], ["M9", 157.36, 16.8], ["M9", 157.36, 20], ["M9", 157.36, 23.2], ["M9", 157.36, 26.4],
  ["M9", 160.96, 13.6], ["M9", 160.96, 16.8], ["M9", 160.96, 20], ["M9", 160.96, 23.2], ["M9", 160.96, 26.4],
  ["M9", 164.56, 13.6], ["M9", 164.56, 16.8], ["M9", 164.56, 20], ["M9", 164.56, 23.2], ["M9", 164.56, 26.4],
  ["M9", 168.16, 13.6], ["M9", 168.16, 16.8], ["M9", 168.16, 20], ["M9", 168.16, 23.2], ["M9", 168.16, 26.4],
  ["M9", 153.76, 56.8], ["M9", 153.76, 60], ["M9", 153.76, 63.2], ["M9", 153.76, 66.4], ["M9", 153.76, 69.6],
  ["M9", 157.36, 56.8], ["M9", 157.36, 60], ["M9", 157.36, 63.2], ["M9", 157.36, 66.4], ["M9", 157.36, 69.6],
  ["M9", 160.96, 56.8], ["M9", 160.96, 60], ["M9", 160.96, 63.2], ["M9", 160.96, 66.4], ["M9", 160.96, 69.6],
  ["M9", 164.56, 56.8], ["M9", 164.56, 60], ["M9", 164.56, 63.2], ["M9", 164.56, 66.4], ["M9", 164.56, 69.6],
  ["M9", 168.16, 56.8], ["M9", 168.16, 60], ["M9", 168.16, 63.2], ["M9", 168.16, 66.4], ["M9", 168.16, 69.6],
  ["M9", 153.76, 100], ["M9", 153.76, 103.2], ["M9", 153.76, 106.4], ["M9", 153.76, 109.6], ["M9", 153.76, 112.8],
  ["M9", 157.36, 100], ["M9", 157.36, 103.2], ["M9", 157.36, 106.4], ["M9", 157.36, 109.6], ["M9", 157.36, 112.8],
  ["M9", 160.96, 100], ["M9", 160.96, 103.2], ["M9", 160.96, 106.4], ["M9", 160.96, 109.6], ["M9", 160.96, 112.8],
  ["M9", 164.56, 100], ["M9", 164.56, 103.2], ["M9", 164.56, 106.4], ["M9", 164.56, 109.6], ["M9", 164.56, 112.8],
  ["M9", 168.16, 100], ["M9", 168.16, 103.2], ["M9", 168.16, 106.4], ["M9", 168.16, 109.6], ["M9", 168.16, 112.8],
]
sources.VSS = [
  ["M9", 6.16, 35.2], ["M9", 6.16, 38.4], ["M9", 6.16, 41.6], ["M9", 6.16, 44.8], ["M9", 6.16, 48],
  ["M9", 9.76, 35.2], ["M9", 9.76, 38.4], ["M9", 9.76, 41.6], ["M9", 9.76, 44.8], ["M9", 9.76, 48],
  ["M9", 13.36, 35.2], ["M9", 13.36, 38.4], ["M9", 13.36, 41.6], ["M9", 13.36, 44.8], ["M9", 13.36, 48],
  ["M9", 6.16, 78.4], ["M9", 6.16, 81.6], ["M9", 6.16, 84.8], ["M9", 6.16, 88], ["M9", 6.16, 91.2],
  ["M9", 9.76, 78.4], ["M9", 9.76, 81.6], ["M9", 9.76, 84.8], ["M9", 9.76, 88], ["M9", 9.76, 91.2],
  ["M9", 13.36, 78.4], ["M9", 13.36, 81.6], ["M9", 13.36, 84.8], ["M9", 13.36, 88], ["M9", 13.36, 91.2],
  ["M9", 42.16, 35.2], ["M9", 42.16, 38.4], ["M9", 42.16, 41.6], ["M9", 42.16, 44.8], ["M9", 42.16, 48],
  ["M9", 45.76, 35.2], ["M9", 45.76, 38.4], ["M9", 45.76, 41.6], ["M9", 45.76, 44.8], ["M9", 45.76, 48],
  ["M9", 49.36, 35.2], ["M9", 49.36, 38.4], ["M9", 49.36, 41.6], ["M9", 49.36, 44.8], ["M9", 49.36, 48],
  ["M9", 52.96, 35.2], ["M9", 52.96, 38.4], ["M9", 52.96, 41.6], ["M9", 52.96, 44.8], ["M9", 52.96, 48],
  ["M9", 56.56, 35.2], ["M9", 56.56, 38.4], ["M9", 56.56, 41.6], ["M9", 56.56, 44.8], ["M9", 56.56, 48],
  ["M9", 42.16, 78.4], ["M9", 42.16, 81.6], ["M9", 42.16, 84.8], ["M9", 42.16, 88], ["M9", 42.16, 91.2],
  ["M9", 45.76, 78.4], ["M9", 45.76, 81.6], ["M9", 45.76, 84.8], ["M9", 45.76, 88], ["M9", 45.76, 91.2],
  ["M9", 49.36, 78.4], ["M9", 49.36, 81.6], ["M9", 49.36, 84.8], ["M9", 49.36, 88], ["M9", 49.36, 91.2],
  ["M9", 52.96, 78.4], ["M9", 52.96, 81.6], ["M9", 52.96, 84.8], ["M9", 52.96, 88], ["M9", 52.96, 91.2],
  ["M9", 56.56, 78.4], ["M9", 56.56, 81.6], ["M9", 56.56, 84.8], ["M9", 56.56, 88], ["M9", 56.56, 91.2],
  ["M9", 85.36, 35.2], ["M9", 85.36, 38.4], ["M9", 85.36, 41.6], ["M9", 85.36, 44.8], ["M9", 85.36, 48],
  ["M9", 88.96, 35.2], ["M9", 88.96, 38.4], ["M9", 88.96, 41.6], ["M9", 88.96, 44.8], ["M9", 88.96, 48],
  ["M9", 92.56, 35.2], ["M9", 92.56, 38.4], ["M9", 92.56, 41.6], ["M9", 92.56, 44.8], ["M9", 92.56, 48],
  ["M9", 96.16, 35.2], ["M9", 96.16, 38.4], ["M9", 96.16, 41.6], ["M9", 96.16, 44.8], ["M9", 96.16, 48],
  ["M9", 99.76, 35.2], ["M9", 99.76, 38.4], ["M9", 99.76, 41.6], ["M9", 99.76, 44.8], ["M9", 99.76, 48],
  ["M9", 85.36, 78.4], ["M9", 85.36, 81.6], ["M9", 85.36, 84.8], ["M9", 85.36, 88], ["M9", 85.36, 91.2],
  ["M9", 88.96, 78.4], ["M9", 88.96, 81.6], ["M9", 88.96, 84.8], ["M9", 88.96, 88], ["M9", 88.96, 91.2],
  ["M9", 92.56, 78.4], ["M9", 92.56, 81.6], ["M9", 92.56, 84.8], ["M9", 92.56, 88], ["M9", 92.56, 91.2],
  ["M9", 96.16, 78.4], ["M9", 96.16, 81.6], ["M9", 96.16, 84.8], ["M9", 96.16, 88], ["M9", 96.16, 91.2],
  ["M9", 99.76, 78.4], ["M9", 99.76, 81.6], ["M9", 99.76, 84.8], ["M9", 99.76, 88], ["M9", 99.76, 91.2],
  ["M9", 128.56, 35.2], ["M9", 128.56, 38.4], ["M9", 128.56, 41.6], ["M9", 128.56, 44.8], ["M9", 128.56, 48],
  ["M9", 132.16, 35.2], ["M9", 132.16, 38.4], ["M9", 132.16, 41.6], ["M9", 132.16, 44.8], ["M9", 132.16, 48],
  ["M9", 135.76, 35.2], ["M9", 135.76, 38.4], ["M9", 135.76, 41.6], ["M9", 135.76, 44.8], ["M9", 135.76, 48],
  ["M9", 139.36, 35.2], ["M9", 139.36, 38.4], ["M9", 139.36, 41.6], ["M9", 139.36, 44.8], ["M9", 139.36, 48],
  ["M9", 142.96, 35.2], ["M9", 142.96, 38.4], ["M9", 142.96, 41.6], ["M9", 142.96, 44.8], ["M9", 142.96, 48],
  ["M9", 128.56, 78.4], ["M9", 128.56, 81.6], ["M9", 128.56, 84.8], ["M9", 128.56, 88], ["M9", 128.56, 91.2],
  ["M9", 132.16, 78.4], ["M9", 132.16, 81.6], ["M9", 132.16, 84.8], ["M9", 132.16, 88], ["M9", 132.16, 91.2],
  ["M9", 135.76, 78.4], ["M9", 135.76, 81.6], ["M9", 135.76, 84.8], ["M9", 135.76, 88], ["M9", 135.76, 91.2],
  ["M9", 139.36, 78.4], ["M9", 139.36, 81.6], ["M9", 139.36, 84.8], ["M9", 139.36, 88], ["M9", 139.36, 91.2],
  ["M9", 142.96, 78.4], ["M9", 142.96, 81.6], ["M9", 142.96, 84.8], ["M9", 142.96, 88], ["M9", 142.96, 91.2],
  ["M9", 171.76, 35.2], ["M9", 171.76, 38.4], ["M9", 171.76, 41.6], ["M9", 171.76, 44.8], ["M9", 171.76, 48],
  ["M9", 175.36, 35.2], ["M9", 175.36, 38.4], ["M9", 175.36, 41.6], ["M9", 175.36, 44.8], ["M9", 175.36, 48],
  ["M9", 178.96, 35.2], ["M9", 178.96, 38.4], ["M9", 178.96, 41.6], ["M9", 178.96, 44.8], ["M9", 178.96, 48],
  ["M9", 182.56, 35.2], ["M9", 182.56, 38.4], ["M9", 182.56, 41.6], ["M9", 182.56, 44.8], ["M9", 182.56, 48],
  ["M9", 186.16, 35.2], ["M9", 186.16, 38.4], ["M9", 186.16, 41.6], ["M9", 186.16, 44.8], ["M9", 186.16, 48],
  ["M9", 171.76, 78.4], ["M9", 171.76, 81.6], ["M9", 171.76, 84.8], ["M9", 171.76, 88], ["M9", 171.76, 91.2],
  ["M9", 175.36, 78.4], ["M9", 175.36, 81.6], ["M9", 175.36, 84.8], ["M9", 175.36, 88], ["M9", 175.36, 91.2],
  ["M9", 178.96, 78.4], ["M9", 178.96, 81.6], ["M9", 178.96, 84.8], ["M9", 178.96, 88], ["M9", 178.96, 91.2],
  ["M9", 182.56, 78.4], ["M9", 182.56, 81.6], ["M9", 182.56, 84.8], ["M9", 182.56, 88], ["M9", 182.56, 91.2],
  ["M9", 186.16, 78.4], ["M9", 186.16, 81.6], ["M9", 186.16, 84.8], ["M9", 186.16, 88], ["M9", 186.16, 91.2],
]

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
reason = "asynchronous inputs, sampled on assertion and release by a two-register synchronizer in the clock domain that each resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "the synchronizers hold no scan cell and have no test bypass, so the scan modes keep the functional structure"

# The ECO starts from the signed-off 909 ps layout
[frozen]
start = "build/zrop/final/zrop.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO sizes, swaps Vt, buffers and moves cells, so the netlist, the placement and the base layers may change; the logic, pins, outline and clock tree may not"

# Clock raise to 1.15 GHz
[[goal]]
figure = "period_ns"
max = 0.869

# Throughput, 8 samples a cycle at 869 ps
[[goal]]
figure = "gsamples_per_s_raised"
value = "bench_samples_per_cycle / period_ns"
min = 9.2

# Instances that the ECO adds, removes, resizes or moves
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
