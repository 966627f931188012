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
# rail, VDD and VSS in a checkerboard whose rows are centred on the die's
# height, each a 16 um pad on the Pad layer that joins, through V9, every
# M9 strap of its net whose centre line lies under it, at five points on
# each. The block's own M9 pins would otherwise feed every strap along its
# whole length. Written by scripts/bump_sources.py from the layout's M9
# straps; make check-bumps compares them.
[power]
workload = "test=workload +period_ns=0.869"
sources.VDD = [
  ["M9", 24.16, 4.4], ["M9", 24.16, 7.6], ["M9", 24.16, 10.8], ["M9", 24.16, 14], ["M9", 24.16, 17.2],
  ["M9", 27.76, 4.4], ["M9", 27.76, 7.6], ["M9", 27.76, 10.8], ["M9", 27.76, 14], ["M9", 27.76, 17.2],
  ["M9", 31.36, 4.4], ["M9", 31.36, 7.6], ["M9", 31.36, 10.8], ["M9", 31.36, 14], ["M9", 31.36, 17.2],
  ["M9", 34.96, 4.4], ["M9", 34.96, 7.6], ["M9", 34.96, 10.8], ["M9", 34.96, 14], ["M9", 34.96, 17.2],
  ["M9", 38.56, 4.4], ["M9", 38.56, 7.6], ["M9", 38.56, 10.8], ["M9", 38.56, 14], ["M9", 38.56, 17.2],
  ["M9", 24.16, 47.6], ["M9", 24.16, 50.8], ["M9", 24.16, 54], ["M9", 24.16, 57.2], ["M9", 24.16, 60.4],
  ["M9", 27.76, 47.6], ["M9", 27.76, 50.8], ["M9", 27.76, 54], ["M9", 27.76, 57.2], ["M9", 27.76, 60.4],
  ["M9", 31.36, 47.6], ["M9", 31.36, 50.8], ["M9", 31.36, 54], ["M9", 31.36, 57.2], ["M9", 31.36, 60.4],
  ["M9", 34.96, 47.6], ["M9", 34.96, 50.8], ["M9", 34.96, 54], ["M9", 34.96, 57.2], ["M9", 34.96, 60.4],
  ["M9", 38.56, 47.6], ["M9", 38.56, 50.8], ["M9", 38.56, 54], ["M9", 38.56, 57.2], ["M9", 38.56, 60.4],
  ["M9", 24.16, 90.8], ["M9", 24.16, 94], ["M9", 24.16, 97.2], ["M9", 24.16, 100.4], ["M9", 24.16, 103.6],
  ["M9", 27.76, 90.8], ["M9", 27.76, 94], ["M9", 27.76, 97.2], ["M9", 27.76, 100.4], ["M9", 27.76, 103.6],
  ["M9", 31.36, 90.8], ["M9", 31.36, 94], ["M9", 31.36, 97.2], ["M9", 31.36, 100.4], ["M9", 31.36, 103.6],
  ["M9", 34.96, 90.8], ["M9", 34.96, 94], ["M9", 34.96, 97.2], ["M9", 34.96, 100.4], ["M9", 34.96, 103.6],
  ["M9", 38.56, 90.8], ["M9", 38.56, 94], ["M9", 38.56, 97.2], ["M9", 38.56, 100.4], ["M9", 38.56, 103.6],
  ["M9", 24.16, 134], ["M9", 24.16, 137.2], ["M9", 24.16, 140.4], ["M9", 24.16, 143.6], ["M9", 24.16, 146.8],
  ["M9", 27.76, 134], ["M9", 27.76, 137.2], ["M9", 27.76, 140.4], ["M9", 27.76, 143.6], ["M9", 27.76, 146.8],
  ["M9", 31.36, 134], ["M9", 31.36, 137.2], ["M9", 31.36, 140.4], ["M9", 31.36, 143.6], ["M9", 31.36, 146.8],
  ["M9", 34.96, 134], ["M9", 34.96, 137.2], ["M9", 34.96, 140.4], ["M9", 34.96, 143.6], ["M9", 34.96, 146.8],
  ["M9", 38.56, 134], ["M9", 38.56, 137.2], ["M9", 38.56, 140.4], ["M9", 38.56, 143.6], ["M9", 38.56, 146.8],
  ["M9", 67.36, 4.4], ["M9", 67.36, 7.6], ["M9", 67.36, 10.8], ["M9", 67.36, 14], ["M9", 67.36, 17.2],
  ["M9", 70.96, 4.4], ["M9", 70.96, 7.6], ["M9", 70.96, 10.8], ["M9", 70.96, 14], ["M9", 70.96, 17.2],
  ["M9", 74.56, 4.4], ["M9", 74.56, 7.6], ["M9", 74.56, 10.8], ["M9", 74.56, 14], ["M9", 74.56, 17.2],
  ["M9", 78.16, 4.4], ["M9", 78.16, 7.6], ["M9", 78.16, 10.8], ["M9", 78.16, 14], ["M9", 78.16, 17.2],
  ["M9", 81.76, 4.4], ["M9", 81.76, 7.6], ["M9", 81.76, 10.8], ["M9", 81.76, 14], ["M9", 81.76, 17.2],
  ["M9", 67.36, 47.6], ["M9", 67.36, 50.8], ["M9", 67.36, 54], ["M9", 67.36, 57.2], ["M9", 67.36, 60.4],
  ["M9", 70.96, 47.6], ["M9", 70.96, 50.8], ["M9", 70.96, 54], ["M9", 70.96, 57.2], ["M9", 70.96, 60.4],
  ["M9", 74.56, 47.6], ["M9", 74.56, 50.8], ["M9", 74.56, 54], ["M9", 74.56, 57.2], ["M9", 74.56, 60.4],
  ["M9", 78.16, 47.6], ["M9", 78.16, 50.8], ["M9", 78.16, 54], ["M9", 78.16, 57.2], ["M9", 78.16, 60.4],
  ["M9", 81.76, 47.6], ["M9", 81.76, 50.8], ["M9", 81.76, 54], ["M9", 81.76, 57.2], ["M9", 81.76, 60.4],
  ["M9", 67.36, 90.8], ["M9", 67.36, 94], ["M9", 67.36, 97.2], ["M9", 67.36, 100.4], ["M9", 67.36, 103.6],
  ["M9", 70.96, 90.8], ["M9", 70.96, 94], ["M9", 70.96, 97.2], ["M9", 70.96, 100.4], ["M9", 70.96, 103.6],
  ["M9", 74.56, 90.8], ["M9", 74.56, 94], ["M9", 74.56, 97.2], ["M9", 74.56, 100.4], ["M9", 74.56, 103.6],
  ["M9", 78.16, 90.8], ["M9", 78.16, 94], ["M9", 78.16, 97.2], ["M9", 78.16, 100.4], ["M9", 78.16, 103.6],
  ["M9", 81.76, 90.8], ["M9", 81.76, 94], ["M9", 81.76, 97.2], ["M9", 81.76, 100.4], ["M9", 81.76, 103.6],
  ["M9", 67.36, 134], ["M9", 67.36, 137.2], ["M9", 67.36, 140.4], ["M9", 67.36, 143.6], ["M9", 67.36, 146.8],
  ["M9", 70.96, 134], ["M9", 70.96, 137.2], ["M9", 70.96, 140.4], ["M9", 70.96, 143.6], ["M9", 70.96, 146.8],
  ["M9", 74.56, 134], ["M9", 74.56, 137.2], ["M9", 74.56, 140.4], ["M9", 74.56, 143.6], ["M9", 74.56, 146.8],
  ["M9", 78.16, 134], ["M9", 78.16, 137.2], ["M9", 78.16, 140.4], ["M9", 78.16, 143.6], ["M9", 78.16, 146.8],
  ["M9", 81.76, 134], ["M9", 81.76, 137.2], ["M9", 81.76, 140.4], ["M9", 81.76, 143.6], ["M9", 81.76, 146.8],
  ["M9", 110.56, 4.4], ["M9", 110.56, 7.6], ["M9", 110.56, 10.8], ["M9", 110.56, 14], ["M9", 110.56, 17.2],
  ["M9", 114.16, 4.4], ["M9", 114.16, 7.6], ["M9", 114.16, 10.8], ["M9", 114.16, 14], ["M9", 114.16, 17.2],
  ["M9", 117.76, 4.4], ["M9", 117.76, 7.6], ["M9", 117.76, 10.8], ["M9", 117.76, 14], ["M9", 117.76, 17.2],
  ["M9", 121.36, 4.4], ["M9", 121.36, 7.6], ["M9", 121.36, 10.8], ["M9", 121.36, 14], ["M9", 121.36, 17.2],
  ["M9", 124.96, 4.4], ["M9", 124.96, 7.6], ["M9", 124.96, 10.8], ["M9", 124.96, 14], ["M9", 124.96, 17.2],
  ["M9", 110.56, 47.6], ["M9", 110.56, 50.8], ["M9", 110.56, 54], ["M9", 110.56, 57.2], ["M9", 110.56, 60.4],
  ["M9", 114.16, 47.6], ["M9", 114.16, 50.8], ["M9", 114.16, 54], ["M9", 114.16, 57.2], ["M9", 114.16, 60.4],
  ["M9", 117.76, 47.6], ["M9", 117.76, 50.8], ["M9", 117.76, 54], ["M9", 117.76, 57.2], ["M9", 117.76, 60.4],
  ["M9", 121.36, 47.6], ["M9", 121.36, 50.8], ["M9", 121.36, 54], ["M9", 121.36, 57.2], ["M9", 121.36, 60.4],
  ["M9", 124.96, 47.6], ["M9", 124.96, 50.8], ["M9", 124.96, 54], ["M9", 124.96, 57.2], ["M9", 124.96, 60.4],
  ["M9", 110.56, 90.8], ["M9", 110.56, 94], ["M9", 110.56, 97.2], ["M9", 110.56, 100.4], ["M9", 110.56, 103.6],
  ["M9", 114.16, 90.8], ["M9", 114.16, 94], ["M9", 114.16, 97.2], ["M9", 114.16, 100.4], ["M9", 114.16, 103.6],
  ["M9", 117.76, 90.8], ["M9", 117.76, 94], ["M9", 117.76, 97.2], ["M9", 117.76, 100.4], ["M9", 117.76, 103.6],
  ["M9", 121.36, 90.8], ["M9", 121.36, 94], ["M9", 121.36, 97.2], ["M9", 121.36, 100.4], ["M9", 121.36, 103.6],
  ["M9", 124.96, 90.8], ["M9", 124.96, 94], ["M9", 124.96, 97.2], ["M9", 124.96, 100.4], ["M9", 124.96, 103.6],
  ["M9", 110.56, 134], ["M9", 110.56, 137.2], ["M9", 110.56, 140.4], ["M9", 110.56, 143.6], ["M9", 110.56, 146.8],
  ["M9", 114.16, 134], ["M9", 114.16, 137.2], ["M9", 114.16, 140.4], ["M9", 114.16, 143.6], ["M9", 114.16, 146.8],
  ["M9", 117.76, 134], ["M9", 117.76, 137.2], ["M9", 117.76, 140.4], ["M9", 117.76, 143.6], ["M9", 117.76, 146.8],
  ["M9", 121.36, 134], ["M9", 121.36, 137.2], ["M9", 121.36, 140.4], ["M9", 121.36, 143.6], ["M9", 121.36, 146.8],
  ["M9", 124.96, 134], ["M9", 124.96, 137.2], ["M9", 124.96, 140.4], ["M9", 124.96, 143.6], ["M9", 124.96, 146.8],
  ["M9", 153.76, 4.4], ["M9", 153.76, 7.6], ["M9", 153.76, 10.8], ["M9", 153.76, 14], ["M9", 153.76, 17.2],
  ["M9", 157.36, 4.4], ["M9", 157.36, 7.6], ["M9", 157.36, 10.8], ["M9", 157.36, 14], ["M9", 157.36, 17.2],
  ["M9", 160.96, 4.4], ["M9", 160.96, 7.6], ["M9", 160.96, 10.8], ["M9", 160.96, 14], ["M9", 160.96, 17.2],
  ["M9", 164.56, 4.4], ["M9", 164.56, 7.6], ["M9", 164.56, 10.8], ["M9", 164.56, 14], ["M9", 164.56, 17.2],
  ["M9", 168.16, 4.4], ["M9", 168.16, 7.6], ["M9", 168.16, 10.8], ["M9", 168.16, 14], ["M9", 168.16, 17.2],
  ["M9", 153.76, 47.6], ["M9", 153.76, 50.8], ["M9", 153.76, 54], ["M9", 153.76, 57.2], ["M9", 153.76, 60.4],
  ["M9", 157.36, 47.6], ["M9", 157.36, 50.8], ["M9", 157.36, 54], ["M9", 157.36, 57.2], ["M9", 157.36, 60.4],
  ["M9", 160.96, 47.6], ["M9", 160.96, 50.8], ["M9", 160.96, 54], ["M9", 160.96, 57.2], ["M9", 160.96, 60.4],
  ["M9", 164.56, 47.6], ["M9", 164.56, 50.8], ["M9", 164.56, 54], ["M9", 164.56, 57.2], ["M9", 164.56, 60.4],
  ["M9", 168.16, 47.6], ["M9", 168.16, 50.8], ["M9", 168.16, 54], ["M9", 168.16, 57.2], ["M9", 168.16, 60.4],
  ["M9", 153.76, 90.8], ["M9", 153.76, 94], ["M9", 153.76, 97.2], ["M9", 153.76, 100.4], ["M9", 153.76, 103.6],
  ["M9", 157.36, 90.8], ["M9", 157.36, 94], ["M9", 157.36, 97.2], ["M9", 157.36, 100.4], ["M9", 157.36, 103.6],
  ["M9", 160.96, 90.8], ["M9", 160.96, 94], ["M9", 160.96, 97.2], ["M9", 160.96, 100.4], ["M9", 160.96, 103.6],
  ["M9", 164.56, 90.8], ["M9", 164.56, 94], ["M9", 164.56, 97.2], ["M9", 164.56, 100.4], ["M9", 164.56, 103.6],
  ["M9", 168.16, 90.8], ["M9", 168.16, 94], ["M9", 168.16, 97.2], ["M9", 168.16, 100.4], ["M9", 168.16, 103.6],
  ["M9", 153.76, 134], ["M9", 153.76, 137.2], ["M9", 153.76, 140.4], ["M9", 153.76, 143.6], ["M9", 153.76, 146.8],
  ["M9", 157.36, 134], ["M9", 157.36, 137.2], ["M9", 157.36, 140.4], ["M9", 157.36, 143.6], ["M9", 157.36, 146.8],
  ["M9", 160.96, 134], ["M9", 160.96, 137.2], ["M9", 160.96, 140.4], ["M9", 160.96, 143.6], ["M9", 160.96, 146.8],
  ["M9", 164.56, 134], ["M9", 164.56, 137.2], ["M9", 164.56, 140.4], ["M9", 164.56, 143.6], ["M9", 164.56, 146.8],
  ["M9", 168.16, 134], ["M9", 168.16, 137.2], ["M9", 168.16, 140.4], ["M9", 168.16, 143.6], ["M9", 168.16, 146.8],
  ["M9", 196.96, 4.4], ["M9", 196.96, 7.6], ["M9", 196.96, 10.8], ["M9", 196.96, 14], ["M9", 196.96, 17.2],
  ["M9", 200.56, 4.4], ["M9", 200.56, 7.6], ["M9", 200.56, 10.8], ["M9", 200.56, 14], ["M9", 200.56, 17.2],
  ["M9", 204.16, 4.4], ["M9", 204.16, 7.6], ["M9", 204.16, 10.8], ["M9", 204.16, 14], ["M9", 204.16, 17.2],
  ["M9", 207.76, 4.4], ["M9", 207.76, 7.6], ["M9", 207.76, 10.8], ["M9", 207.76, 14], ["M9", 207.76, 17.2],
  ["M9", 211.36, 4.4], ["M9", 211.36, 7.6], ["M9", 211.36, 10.8], ["M9", 211.36, 14], ["M9", 211.36, 17.2],
  ["M9", 196.96, 47.6], ["M9", 196.96, 50.8], ["M9", 196.96, 54], ["M9", 196.96, 57.2], ["M9", 196.96, 60.4],
  ["M9", 200.56, 47.6], ["M9", 200.56, 50.8], ["M9", 200.56, 54], ["M9", 200.56, 57.2], ["M9", 200.56, 60.4],
  ["M9", 204.16, 47.6], ["M9", 204.16, 50.8], ["M9", 204.16, 54], ["M9", 204.16, 57.2], ["M9", 204.16, 60.4],
  ["M9", 207.76, 47.6], ["M9", 207.76, 50.8], ["M9", 207.76, 54], ["M9", 207.76, 57.2], ["M9", 207.76, 60.4],
  ["M9", 211.36, 47.6], ["M9", 211.36, 50.8], ["M9", 211.36, 54], ["M9", 211.36, 57.2], ["M9", 211.36, 60.4],
  ["M9", 196.96, 90.8], ["M9", 196.96, 94], ["M9", 196.96, 97.2], ["M9", 196.96, 100.4], ["M9", 196.96, 103.6],
  ["M9", 200.56, 90.8], ["M9", 200.56, 94], ["M9", 200.56, 97.2], ["M9", 200.56, 100.4], ["M9", 200.56, 103.6],
  ["M9", 204.16, 90.8], ["M9", 204.16, 94], ["M9", 204.16, 97.2], ["M9", 204.16, 100.4], ["M9", 204.16, 103.6],
  ["M9", 207.76, 90.8], ["M9", 207.76, 94], ["M9", 207.76, 97.2], ["M9", 207.76, 100.4], ["M9", 207.76, 103.6],
  ["M9", 211.36, 90.8], ["M9", 211.36, 94], ["M9", 211.36, 97.2], ["M9", 211.36, 100.4], ["M9", 211.36, 103.6],
  ["M9", 196.96, 134], ["M9", 196.96, 137.2], ["M9", 196.96, 140.4], ["M9", 196.96, 143.6], ["M9", 196.96, 146.8],
  ["M9", 200.56, 134], ["M9", 200.56, 137.2], ["M9", 200.56, 140.4], ["M9", 200.56, 143.6], ["M9", 200.56, 146.8],
  ["M9", 204.16, 134], ["M9", 204.16, 137.2], ["M9", 204.16, 140.4], ["M9", 204.16, 143.6], ["M9", 204.16, 146.8],
  ["M9", 207.76, 134], ["M9", 207.76, 137.2], ["M9", 207.76, 140.4], ["M9", 207.76, 143.6], ["M9", 207.76, 146.8],
  ["M9", 211.36, 134], ["M9", 211.36, 137.2], ["M9", 211.36, 140.4], ["M9", 211.36, 143.6], ["M9", 211.36, 146.8],
]
sources.VSS = [
  ["M9", 6.16, 26], ["M9", 6.16, 29.2], ["M9", 6.16, 32.4], ["M9", 6.16, 35.6], ["M9", 6.16, 38.8],
  ["M9", 9.76, 26], ["M9", 9.76, 29.2], ["M9", 9.76, 32.4], ["M9", 9.76, 35.6], ["M9", 9.76, 38.8],
  ["M9", 13.36, 26], ["M9", 13.36, 29.2], ["M9", 13.36, 32.4], ["M9", 13.36, 35.6], ["M9", 13.36, 38.8],
  ["M9", 6.16, 69.2], ["M9", 6.16, 72.4], ["M9", 6.16, 75.6], ["M9", 6.16, 78.8], ["M9", 6.16, 82],
  ["M9", 9.76, 69.2], ["M9", 9.76, 72.4], ["M9", 9.76, 75.6], ["M9", 9.76, 78.8], ["M9", 9.76, 82],
  ["M9", 13.36, 69.2], ["M9", 13.36, 72.4], ["M9", 13.36, 75.6], ["M9", 13.36, 78.8], ["M9", 13.36, 82],
  ["M9", 6.16, 112.4], ["M9", 6.16, 115.6], ["M9", 6.16, 118.8], ["M9", 6.16, 122], ["M9", 6.16, 125.2],
  ["M9", 9.76, 112.4], ["M9", 9.76, 115.6], ["M9", 9.76, 118.8], ["M9", 9.76, 122], ["M9", 9.76, 125.2],
  ["M9", 13.36, 112.4], ["M9", 13.36, 115.6], ["M9", 13.36, 118.8], ["M9", 13.36, 122], ["M9", 13.36, 125.2],
  ["M9", 42.16, 26], ["M9", 42.16, 29.2], ["M9", 42.16, 32.4], ["M9", 42.16, 35.6], ["M9", 42.16, 38.8],
  ["M9", 45.76, 26], ["M9", 45.76, 29.2], ["M9", 45.76, 32.4], ["M9", 45.76, 35.6], ["M9", 45.76, 38.8],
  ["M9", 49.36, 26], ["M9", 49.36, 29.2], ["M9", 49.36, 32.4], ["M9", 49.36, 35.6], ["M9", 49.36, 38.8],
  ["M9", 52.96, 26], ["M9", 52.96, 29.2], ["M9", 52.96, 32.4], ["M9", 52.96, 35.6], ["M9", 52.96, 38.8],
  ["M9", 56.56, 26], ["M9", 56.56, 29.2], ["M9", 56.56, 32.4], ["M9", 56.56, 35.6], ["M9", 56.56, 38.8],
  ["M9", 42.16, 69.2], ["M9", 42.16, 72.4], ["M9", 42.16, 75.6], ["M9", 42.16, 78.8], ["M9", 42.16, 82],
  ["M9", 45.76, 69.2], ["M9", 45.76, 72.4], ["M9", 45.76, 75.6], ["M9", 45.76, 78.8], ["M9", 45.76, 82],
  ["M9", 49.36, 69.2], ["M9", 49.36, 72.4], ["M9", 49.36, 75.6], ["M9", 49.36, 78.8], ["M9", 49.36, 82],
  ["M9", 52.96, 69.2], ["M9", 52.96, 72.4], ["M9", 52.96, 75.6], ["M9", 52.96, 78.8], ["M9", 52.96, 82],
  ["M9", 56.56, 69.2], ["M9", 56.56, 72.4], ["M9", 56.56, 75.6], ["M9", 56.56, 78.8], ["M9", 56.56, 82],
  ["M9", 42.16, 112.4], ["M9", 42.16, 115.6], ["M9", 42.16, 118.8], ["M9", 42.16, 122], ["M9", 42.16, 125.2],
  ["M9", 45.76, 112.4], ["M9", 45.76, 115.6], ["M9", 45.76, 118.8], ["M9", 45.76, 122], ["M9", 45.76, 125.2],
  ["M9", 49.36, 112.4], ["M9", 49.36, 115.6], ["M9", 49.36, 118.8], ["M9", 49.36, 122], ["M9", 49.36, 125.2],
  ["M9", 52.96, 112.4], ["M9", 52.96, 115.6], ["M9", 52.96, 118.8], ["M9", 52.96, 122], ["M9", 52.96, 125.2],
  ["M9", 56.56, 112.4], ["M9", 56.56, 115.6], ["M9", 56.56, 118.8], ["M9", 56.56, 122], ["M9", 56.56, 125.2],
  ["M9", 85.36, 26], ["M9", 85.36, 29.2], ["M9", 85.36, 32.4], ["M9", 85.36, 35.6], ["M9", 85.36, 38.8],
  ["M9", 88.96, 26], ["M9", 88.96, 29.2], ["M9", 88.96, 32.4], ["M9", 88.96, 35.6], ["M9", 88.96, 38.8],
  ["M9", 92.56, 26], ["M9", 92.56, 29.2], ["M9", 92.56, 32.4], ["M9", 92.56, 35.6], ["M9", 92.56, 38.8],
  ["M9", 96.16, 26], ["M9", 96.16, 29.2], ["M9", 96.16, 32.4], ["M9", 96.16, 35.6], ["M9", 96.16, 38.8],
  ["M9", 99.76, 26], ["M9", 99.76, 29.2], ["M9", 99.76, 32.4], ["M9", 99.76, 35.6], ["M9", 99.76, 38.8],
  ["M9", 85.36, 69.2], ["M9", 85.36, 72.4], ["M9", 85.36, 75.6], ["M9", 85.36, 78.8], ["M9", 85.36, 82],
  ["M9", 88.96, 69.2], ["M9", 88.96, 72.4], ["M9", 88.96, 75.6], ["M9", 88.96, 78.8], ["M9", 88.96, 82],
  ["M9", 92.56, 69.2], ["M9", 92.56, 72.4], ["M9", 92.56, 75.6], ["M9", 92.56, 78.8], ["M9", 92.56, 82],
  ["M9", 96.16, 69.2], ["M9", 96.16, 72.4], ["M9", 96.16, 75.6], ["M9", 96.16, 78.8], ["M9", 96.16, 82],
  ["M9", 99.76, 69.2], ["M9", 99.76, 72.4], ["M9", 99.76, 75.6], ["M9", 99.76, 78.8], ["M9", 99.76, 82],
  ["M9", 85.36, 112.4], ["M9", 85.36, 115.6], ["M9", 85.36, 118.8], ["M9", 85.36, 122], ["M9", 85.36, 125.2],
  ["M9", 88.96, 112.4], ["M9", 88.96, 115.6], ["M9", 88.96, 118.8], ["M9", 88.96, 122], ["M9", 88.96, 125.2],
  ["M9", 92.56, 112.4], ["M9", 92.56, 115.6], ["M9", 92.56, 118.8], ["M9", 92.56, 122], ["M9", 92.56, 125.2],
  ["M9", 96.16, 112.4], ["M9", 96.16, 115.6], ["M9", 96.16, 118.8], ["M9", 96.16, 122], ["M9", 96.16, 125.2],
  ["M9", 99.76, 112.4], ["M9", 99.76, 115.6], ["M9", 99.76, 118.8], ["M9", 99.76, 122], ["M9", 99.76, 125.2],
  ["M9", 128.56, 26], ["M9", 128.56, 29.2], ["M9", 128.56, 32.4], ["M9", 128.56, 35.6], ["M9", 128.56, 38.8],
  ["M9", 132.16, 26], ["M9", 132.16, 29.2], ["M9", 132.16, 32.4], ["M9", 132.16, 35.6], ["M9", 132.16, 38.8],
  ["M9", 135.76, 26], ["M9", 135.76, 29.2], ["M9", 135.76, 32.4], ["M9", 135.76, 35.6], ["M9", 135.76, 38.8],
  ["M9", 139.36, 26], ["M9", 139.36, 29.2], ["M9", 139.36, 32.4], ["M9", 139.36, 35.6], ["M9", 139.36, 38.8],
  ["M9", 142.96, 26], ["M9", 142.96, 29.2], ["M9", 142.96, 32.4], ["M9", 142.96, 35.6], ["M9", 142.96, 38.8],
  ["M9", 128.56, 69.2], ["M9", 128.56, 72.4], ["M9", 128.56, 75.6], ["M9", 128.56, 78.8], ["M9", 128.56, 82],
  ["M9", 132.16, 69.2], ["M9", 132.16, 72.4], ["M9", 132.16, 75.6], ["M9", 132.16, 78.8], ["M9", 132.16, 82],
  ["M9", 135.76, 69.2], ["M9", 135.76, 72.4], ["M9", 135.76, 75.6], ["M9", 135.76, 78.8], ["M9", 135.76, 82],
  ["M9", 139.36, 69.2], ["M9", 139.36, 72.4], ["M9", 139.36, 75.6], ["M9", 139.36, 78.8], ["M9", 139.36, 82],
  ["M9", 142.96, 69.2], ["M9", 142.96, 72.4], ["M9", 142.96, 75.6], ["M9", 142.96, 78.8], ["M9", 142.96, 82],
  ["M9", 128.56, 112.4], ["M9", 128.56, 115.6], ["M9", 128.56, 118.8], ["M9", 128.56, 122], ["M9", 128.56, 125.2],
  ["M9", 132.16, 112.4], ["M9", 132.16, 115.6], ["M9", 132.16, 118.8], ["M9", 132.16, 122], ["M9", 132.16, 125.2],
  ["M9", 135.76, 112.4], ["M9", 135.76, 115.6], ["M9", 135.76, 118.8], ["M9", 135.76, 122], ["M9", 135.76, 125.2],
  ["M9", 139.36, 112.4], ["M9", 139.36, 115.6], ["M9", 139.36, 118.8], ["M9", 139.36, 122], ["M9", 139.36, 125.2],
  ["M9", 142.96, 112.4], ["M9", 142.96, 115.6], ["M9", 142.96, 118.8], ["M9", 142.96, 122], ["M9", 142.96, 125.2],
  ["M9", 171.76, 26], ["M9", 171.76, 29.2], ["M9", 171.76, 32.4], ["M9", 171.76, 35.6], ["M9", 171.76, 38.8],
  ["M9", 175.36, 26], ["M9", 175.36, 29.2], ["M9", 175.36, 32.4], ["M9", 175.36, 35.6], ["M9", 175.36, 38.8],
  ["M9", 178.96, 26], ["M9", 178.96, 29.2], ["M9", 178.96, 32.4], ["M9", 178.96, 35.6], ["M9", 178.96, 38.8],
  ["M9", 182.56, 26], ["M9", 182.56, 29.2], ["M9", 182.56, 32.4], ["M9", 182.56, 35.6], ["M9", 182.56, 38.8],
  ["M9", 186.16, 26], ["M9", 186.16, 29.2], ["M9", 186.16, 32.4], ["M9", 186.16, 35.6], ["M9", 186.16, 38.8],
  ["M9", 171.76, 69.2], ["M9", 171.76, 72.4], ["M9", 171.76, 75.6], ["M9", 171.76, 78.8], ["M9", 171.76, 82],
  ["M9", 175.36, 69.2], ["M9", 175.36, 72.4], ["M9", 175.36, 75.6], ["M9", 175.36, 78.8], ["M9", 175.36, 82],
  ["M9", 178.96, 69.2], ["M9", 178.96, 72.4], ["M9", 178.96, 75.6], ["M9", 178.96, 78.8], ["M9", 178.96, 82],
  ["M9", 182.56, 69.2], ["M9", 182.56, 72.4], ["M9", 182.56, 75.6], ["M9", 182.56, 78.8], ["M9", 182.56, 82],
  ["M9", 186.16, 69.2], ["M9", 186.16, 72.4], ["M9", 186.16, 75.6], ["M9", 186.16, 78.8], ["M9", 186.16, 82],
  ["M9", 171.76, 112.4], ["M9", 171.76, 115.6], ["M9", 171.76, 118.8], ["M9", 171.76, 122], ["M9", 171.76, 125.2],
  ["M9", 175.36, 112.4], ["M9", 175.36, 115.6], ["M9", 175.36, 118.8], ["M9", 175.36, 122], ["M9", 175.36, 125.2],
  ["M9", 178.96, 112.4], ["M9", 178.96, 115.6], ["M9", 178.96, 118.8], ["M9", 178.96, 122], ["M9", 178.96, 125.2],
  ["M9", 182.56, 112.4], ["M9", 182.56, 115.6], ["M9", 182.56, 118.8], ["M9", 182.56, 122], ["M9", 182.56, 125.2],
  ["M9", 186.16, 112.4], ["M9", 186.16, 115.6], ["M9", 186.16, 118.8], ["M9", 186.16, 122], ["M9", 186.16, 125.2],
  ["M9", 214.96, 26], ["M9", 214.96, 29.2], ["M9", 214.96, 32.4], ["M9", 214.96, 35.6], ["M9", 214.96, 38.8],
  ["M9", 218.56, 26], ["M9", 218.56, 29.2], ["M9", 218.56, 32.4], ["M9", 218.56, 35.6], ["M9", 218.56, 38.8],
  ["M9", 222.16, 26], ["M9", 222.16, 29.2], ["M9", 222.16, 32.4], ["M9", 222.16, 35.6], ["M9", 222.16, 38.8],
  ["M9", 225.76, 26], ["M9", 225.76, 29.2], ["M9", 225.76, 32.4], ["M9", 225.76, 35.6], ["M9", 225.76, 38.8],
  ["M9", 229.36, 26], ["M9", 229.36, 29.2], ["M9", 229.36, 32.4], ["M9", 229.36, 35.6], ["M9", 229.36, 38.8],
  ["M9", 214.96, 69.2], ["M9", 214.96, 72.4], ["M9", 214.96, 75.6], ["M9", 214.96, 78.8], ["M9", 214.96, 82],
  ["M9", 218.56, 69.2], ["M9", 218.56, 72.4], ["M9", 218.56, 75.6], ["M9", 218.56, 78.8], ["M9", 218.56, 82],
  ["M9", 222.16, 69.2], ["M9", 222.16, 72.4], ["M9", 222.16, 75.6], ["M9", 222.16, 78.8], ["M9", 222.16, 82],
  ["M9", 225.76, 69.2], ["M9", 225.76, 72.4], ["M9", 225.76, 75.6], ["M9", 225.76, 78.8], ["M9", 225.76, 82],
  ["M9", 229.36, 69.2], ["M9", 229.36, 72.4], ["M9", 229.36, 75.6], ["M9", 229.36, 78.8], ["M9", 229.36, 82],
  ["M9", 214.96, 112.4], ["M9", 214.96, 115.6], ["M9", 214.96, 118.8], ["M9", 214.96, 122], ["M9", 214.96, 125.2],
  ["M9", 218.56, 112.4], ["M9", 218.56, 115.6], ["M9", 218.56, 118.8], ["M9", 218.56, 122], ["M9", 218.56, 125.2],
  ["M9", 222.16, 112.4], ["M9", 222.16, 115.6], ["M9", 222.16, 118.8], ["M9", 222.16, 122], ["M9", 222.16, 125.2],
  ["M9", 225.76, 112.4], ["M9", 225.76, 115.6], ["M9", 225.76, 118.8], ["M9", 225.76, 122], ["M9", 225.76, 125.2],
  ["M9", 229.36, 112.4], ["M9", 229.36, 115.6], ["M9", 229.36, 118.8], ["M9", 229.36, 122], ["M9", 229.36, 125.2],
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
