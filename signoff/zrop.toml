# zrop sign-off configuration

include = "signoff/zrop.limits.toml"
design = "design.json"

# Synthesized netlist, routed layout and its GDS
[files]
synth = "build/zrop/synth/zrop.v"
def = "build/zrop/final/zrop.def"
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

# Supply bumps for the IR-drop check. The chip's bumps are taken to stand
# 43.2 um apart on each rail, VDD and VSS in a checkerboard whose rows are
# centred on the die's height, each a 16 um pad on the Pad layer that
# joins, through V9, every M9 strap of its net whose centre line lies under
# it, at five points on each. The block's own M9 pins would otherwise feed
# every strap along its whole length. Written by scripts/bump_sources.py
# from the layout's M9 straps; make check-bumps compares them.
[power]
sources.VDD = [
  ["M9", 24.16, 11.96], ["M9", 24.16, 15.16], ["M9", 24.16, 18.36], ["M9", 24.16, 21.56], ["M9", 24.16, 24.76],
  ["M9", 27.76, 11.96], ["M9", 27.76, 15.16], ["M9", 27.76, 18.36], ["M9", 27.76, 21.56], ["M9", 27.76, 24.76],
  ["M9", 31.36, 11.96], ["M9", 31.36, 15.16], ["M9", 31.36, 18.36], ["M9", 31.36, 21.56], ["M9", 31.36, 24.76],
  ["M9", 34.96, 11.96], ["M9", 34.96, 15.16], ["M9", 34.96, 18.36], ["M9", 34.96, 21.56], ["M9", 34.96, 24.76],
  ["M9", 38.56, 11.96], ["M9", 38.56, 15.16], ["M9", 38.56, 18.36], ["M9", 38.56, 21.56], ["M9", 38.56, 24.76],
  ["M9", 24.16, 55.16], ["M9", 24.16, 58.36], ["M9", 24.16, 61.56], ["M9", 24.16, 64.76], ["M9", 24.16, 67.96],
  ["M9", 27.76, 55.16], ["M9", 27.76, 58.36], ["M9", 27.76, 61.56], ["M9", 27.76, 64.76], ["M9", 27.76, 67.96],
  ["M9", 31.36, 55.16], ["M9", 31.36, 58.36], ["M9", 31.36, 61.56], ["M9", 31.36, 64.76], ["M9", 31.36, 67.96],
  ["M9", 34.96, 55.16], ["M9", 34.96, 58.36], ["M9", 34.96, 61.56], ["M9", 34.96, 64.76], ["M9", 34.96, 67.96],
  ["M9", 38.56, 55.16], ["M9", 38.56, 58.36], ["M9", 38.56, 61.56], ["M9", 38.56, 64.76], ["M9", 38.56, 67.96],
  ["M9", 24.16, 98.36], ["M9", 24.16, 101.56], ["M9", 24.16, 104.76], ["M9", 24.16, 107.96], ["M9", 24.16, 111.16],
  ["M9", 27.76, 98.36], ["M9", 27.76, 101.56], ["M9", 27.76, 104.76], ["M9", 27.76, 107.96], ["M9", 27.76, 111.16],
  ["M9", 31.36, 98.36], ["M9", 31.36, 101.56], ["M9", 31.36, 104.76], ["M9", 31.36, 107.96], ["M9", 31.36, 111.16],
  ["M9", 34.96, 98.36], ["M9", 34.96, 101.56], ["M9", 34.96, 104.76], ["M9", 34.96, 107.96], ["M9", 34.96, 111.16],
  ["M9", 38.56, 98.36], ["M9", 38.56, 101.56], ["M9", 38.56, 104.76], ["M9", 38.56, 107.96], ["M9", 38.56, 111.16],
  ["M9", 67.36, 11.96], ["M9", 67.36, 15.16], ["M9", 67.36, 18.36], ["M9", 67.36, 21.56], ["M9", 67.36, 24.76],
  ["M9", 70.96, 11.96], ["M9", 70.96, 15.16], ["M9", 70.96, 18.36], ["M9", 70.96, 21.56], ["M9", 70.96, 24.76],
  ["M9", 74.56, 11.96], ["M9", 74.56, 15.16], ["M9", 74.56, 18.36], ["M9", 74.56, 21.56], ["M9", 74.56, 24.76],
  ["M9", 78.16, 11.96], ["M9", 78.16, 15.16], ["M9", 78.16, 18.36], ["M9", 78.16, 21.56], ["M9", 78.16, 24.76],
  ["M9", 81.76, 11.96], ["M9", 81.76, 15.16], ["M9", 81.76, 18.36], ["M9", 81.76, 21.56], ["M9", 81.76, 24.76],
  ["M9", 67.36, 55.16], ["M9", 67.36, 58.36], ["M9", 67.36, 61.56], ["M9", 67.36, 64.76], ["M9", 67.36, 67.96],
  ["M9", 70.96, 55.16], ["M9", 70.96, 58.36], ["M9", 70.96, 61.56], ["M9", 70.96, 64.76], ["M9", 70.96, 67.96],
  ["M9", 74.56, 55.16], ["M9", 74.56, 58.36], ["M9", 74.56, 61.56], ["M9", 74.56, 64.76], ["M9", 74.56, 67.96],
  ["M9", 78.16, 55.16], ["M9", 78.16, 58.36], ["M9", 78.16, 61.56], ["M9", 78.16, 64.76], ["M9", 78.16, 67.96],
  ["M9", 81.76, 55.16], ["M9", 81.76, 58.36], ["M9", 81.76, 61.56], ["M9", 81.76, 64.76], ["M9", 81.76, 67.96],
  ["M9", 67.36, 98.36], ["M9", 67.36, 101.56], ["M9", 67.36, 104.76], ["M9", 67.36, 107.96], ["M9", 67.36, 111.16],
  ["M9", 70.96, 98.36], ["M9", 70.96, 101.56], ["M9", 70.96, 104.76], ["M9", 70.96, 107.96], ["M9", 70.96, 111.16],
  ["M9", 74.56, 98.36], ["M9", 74.56, 101.56], ["M9", 74.56, 104.76], ["M9", 74.56, 107.96], ["M9", 74.56, 111.16],
  ["M9", 78.16, 98.36], ["M9", 78.16, 101.56], ["M9", 78.16, 104.76], ["M9", 78.16, 107.96], ["M9", 78.16, 111.16],
  ["M9", 81.76, 98.36], ["M9", 81.76, 101.56], ["M9", 81.76, 104.76], ["M9", 81.76, 107.96], ["M9", 81.76, 111.16],
  ["M9", 110.56, 11.96], ["M9", 110.56, 15.16], ["M9", 110.56, 18.36], ["M9", 110.56, 21.56], ["M9", 110.56, 24.76],
  ["M9", 114.16, 11.96], ["M9", 114.16, 15.16], ["M9", 114.16, 18.36], ["M9", 114.16, 21.56], ["M9", 114.16, 24.76],
  ["M9", 117.76, 11.96], ["M9", 117.76, 15.16], ["M9", 117.76, 18.36], ["M9", 117.76, 21.56], ["M9", 117.76, 24.76],
  ["M9", 121.36, 11.96], ["M9", 121.36, 15.16], ["M9", 121.36, 18.36], ["M9", 121.36, 21.56], ["M9", 121.36, 24.76],
  ["M9", 124.96, 11.96], ["M9", 124.96, 15.16], ["M9", 124.96, 18.36], ["M9", 124.96, 21.56], ["M9", 124.96, 24.76],
  ["M9", 110.56, 55.16], ["M9", 110.56, 58.36], ["M9", 110.56, 61.56], ["M9", 110.56, 64.76], ["M9", 110.56, 67.96],
  ["M9", 114.16, 55.16], ["M9", 114.16, 58.36], ["M9", 114.16, 61.56], ["M9", 114.16, 64.76], ["M9", 114.16, 67.96],
  ["M9", 117.76, 55.16], ["M9", 117.76, 58.36], ["M9", 117.76, 61.56], ["M9", 117.76, 64.76], ["M9", 117.76, 67.96],
  ["M9", 121.36, 55.16], ["M9", 121.36, 58.36], ["M9", 121.36, 61.56], ["M9", 121.36, 64.76], ["M9", 121.36, 67.96],
  ["M9", 124.96, 55.16], ["M9", 124.96, 58.36], ["M9", 124.96, 61.56], ["M9", 124.96, 64.76], ["M9", 124.96, 67.96],
  ["M9", 110.56, 98.36], ["M9", 110.56, 101.56], ["M9", 110.56, 104.76], ["M9", 110.56, 107.96], ["M9", 110.56, 111.16],
  ["M9", 114.16, 98.36], ["M9", 114.16, 101.56], ["M9", 114.16, 104.76], ["M9", 114.16, 107.96], ["M9", 114.16, 111.16],
  ["M9", 117.76, 98.36], ["M9", 117.76, 101.56], ["M9", 117.76, 104.76], ["M9", 117.76, 107.96], ["M9", 117.76, 111.16],
  ["M9", 121.36, 98.36], ["M9", 121.36, 101.56], ["M9", 121.36, 104.76], ["M9", 121.36, 107.96], ["M9", 121.36, 111.16],
  ["M9", 124.96, 98.36], ["M9", 124.96, 101.56], ["M9", 124.96, 104.76], ["M9", 124.96, 107.96], ["M9", 124.96, 111.16],
  ["M9", 153.76, 11.96], ["M9", 153.76, 15.16], ["M9", 153.76, 18.36], ["M9", 153.76, 21.56], ["M9", 153.76, 24.76],
  ["M9", 157.36, 11.96], ["M9", 157.36, 15.16], ["M9", 157.36, 18.36], ["M9", 157.36, 21.56], ["M9", 157.36, 24.76],
  ["M9", 160.96, 11.96], ["M9", 160.96, 15.16], ["M9", 160.96, 18.36], ["M9", 160.96, 21.56], ["M9", 160.96, 24.76],
  ["M9", 164.56, 11.96], ["M9", 164.56, 15.16], ["M9", 164.56, 18.36], ["M9", 164.56, 21.56], ["M9", 164.56, 24.76],
  ["M9", 168.16, 11.96], ["M9", 168.16, 15.16], ["M9", 168.16, 18.36], ["M9", 168.16, 21.56], ["M9", 168.16, 24.76],
  ["M9", 153.76, 55.16], ["M9", 153.76, 58.36], ["M9", 153.76, 61.56], ["M9", 153.76, 64.76], ["M9", 153.76, 67.96],
  ["M9", 157.36, 55.16], ["M9", 157.36, 58.36], ["M9", 157.36, 61.56], ["M9", 157.36, 64.76], ["M9", 157.36, 67.96],
  ["M9", 160.96, 55.16], ["M9", 160.96, 58.36], ["M9", 160.96, 61.56], ["M9", 160.96, 64.76], ["M9", 160.96, 67.96],
  ["M9", 164.56, 55.16], ["M9", 164.56, 58.36], ["M9", 164.56, 61.56], ["M9", 164.56, 64.76], ["M9", 164.56, 67.96],
  ["M9", 168.16, 55.16], ["M9", 168.16, 58.36], ["M9", 168.16, 61.56], ["M9", 168.16, 64.76], ["M9", 168.16, 67.96],
  ["M9", 153.76, 98.36], ["M9", 153.76, 101.56], ["M9", 153.76, 104.76], ["M9", 153.76, 107.96], ["M9", 153.76, 111.16],
  ["M9", 157.36, 98.36], ["M9", 157.36, 101.56], ["M9", 157.36, 104.76], ["M9", 157.36, 107.96], ["M9", 157.36, 111.16],
  ["M9", 160.96, 98.36], ["M9", 160.96, 101.56], ["M9", 160.96, 104.76], ["M9", 160.96, 107.96], ["M9", 160.96, 111.16],
  ["M9", 164.56, 98.36], ["M9", 164.56, 101.56], ["M9", 164.56, 104.76], ["M9", 164.56, 107.96], ["M9", 164.56, 111.16],
  ["M9", 168.16, 98.36], ["M9", 168.16, 101.56], ["M9", 168.16, 104.76], ["M9", 168.16, 107.96], ["M9", 168.16, 111.16],
  ["M9", 196.96, 11.96], ["M9", 196.96, 15.16], ["M9", 196.96, 18.36], ["M9", 196.96, 21.56], ["M9", 196.96, 24.76],
  ["M9", 200.56, 11.96], ["M9", 200.56, 15.16], ["M9", 200.56, 18.36], ["M9", 200.56, 21.56], ["M9", 200.56, 24.76],
  ["M9", 204.16, 11.96], ["M9", 204.16, 15.16], ["M9", 204.16, 18.36], ["M9", 204.16, 21.56], ["M9", 204.16, 24.76],
  ["M9", 207.76, 11.96], ["M9", 207.76, 15.16], ["M9", 207.76, 18.36], ["M9", 207.76, 21.56], ["M9", 207.76, 24.76],
  ["M9", 211.36, 11.96], ["M9", 211.36, 15.16], ["M9", 211.36, 18.36], ["M9", 211.36, 21.56], ["M9", 211.36, 24.76],
  ["M9", 196.96, 55.16], ["M9", 196.96, 58.36], ["M9", 196.96, 61.56], ["M9", 196.96, 64.76], ["M9", 196.96, 67.96],
  ["M9", 200.56, 55.16], ["M9", 200.56, 58.36], ["M9", 200.56, 61.56], ["M9", 200.56, 64.76], ["M9", 200.56, 67.96],
  ["M9", 204.16, 55.16], ["M9", 204.16, 58.36], ["M9", 204.16, 61.56], ["M9", 204.16, 64.76], ["M9", 204.16, 67.96],
  ["M9", 207.76, 55.16], ["M9", 207.76, 58.36], ["M9", 207.76, 61.56], ["M9", 207.76, 64.76], ["M9", 207.76, 67.96],
  ["M9", 211.36, 55.16], ["M9", 211.36, 58.36], ["M9", 211.36, 61.56], ["M9", 211.36, 64.76], ["M9", 211.36, 67.96],
  ["M9", 196.96, 98.36], ["M9", 196.96, 101.56], ["M9", 196.96, 104.76], ["M9", 196.96, 107.96], ["M9", 196.96, 111.16],
  ["M9", 200.56, 98.36], ["M9", 200.56, 101.56], ["M9", 200.56, 104.76], ["M9", 200.56, 107.96], ["M9", 200.56, 111.16],
  ["M9", 204.16, 98.36], ["M9", 204.16, 101.56], ["M9", 204.16, 104.76], ["M9", 204.16, 107.96], ["M9", 204.16, 111.16],
  ["M9", 207.76, 98.36], ["M9", 207.76, 101.56], ["M9", 207.76, 104.76], ["M9", 207.76, 107.96], ["M9", 207.76, 111.16],
  ["M9", 211.36, 98.36], ["M9", 211.36, 101.56], ["M9", 211.36, 104.76], ["M9", 211.36, 107.96], ["M9", 211.36, 111.16],
]
sources.VSS = [
  ["M9", 6.16, 33.56], ["M9", 6.16, 36.76], ["M9", 6.16, 39.96], ["M9", 6.16, 43.16], ["M9", 6.16, 46.36],
  ["M9", 9.76, 33.56], ["M9", 9.76, 36.76], ["M9", 9.76, 39.96], ["M9", 9.76, 43.16], ["M9", 9.76, 46.36],
  ["M9", 13.36, 33.56], ["M9", 13.36, 36.76], ["M9", 13.36, 39.96], ["M9", 13.36, 43.16], ["M9", 13.36, 46.36],
  ["M9", 6.16, 76.76], ["M9", 6.16, 79.96], ["M9", 6.16, 83.16], ["M9", 6.16, 86.36], ["M9", 6.16, 89.56],
  ["M9", 9.76, 76.76], ["M9", 9.76, 79.96], ["M9", 9.76, 83.16], ["M9", 9.76, 86.36], ["M9", 9.76, 89.56],
  ["M9", 13.36, 76.76], ["M9", 13.36, 79.96], ["M9", 13.36, 83.16], ["M9", 13.36, 86.36], ["M9", 13.36, 89.56],
  ["M9", 6.16, 119.96], ["M9", 6.16, 123.16], ["M9", 6.16, 126.36], ["M9", 6.16, 129.56], ["M9", 6.16, 132.76],
  ["M9", 9.76, 119.96], ["M9", 9.76, 123.16], ["M9", 9.76, 126.36], ["M9", 9.76, 129.56], ["M9", 9.76, 132.76],
  ["M9", 13.36, 119.96], ["M9", 13.36, 123.16], ["M9", 13.36, 126.36], ["M9", 13.36, 129.56], ["M9", 13.36, 132.76],
  ["M9", 42.16, 33.56], ["M9", 42.16, 36.76], ["M9", 42.16, 39.96], ["M9", 42.16, 43.16], ["M9", 42.16, 46.36],
  ["M9", 45.76, 33.56], ["M9", 45.76, 36.76], ["M9", 45.76, 39.96], ["M9", 45.76, 43.16], ["M9", 45.76, 46.36],
  ["M9", 49.36, 33.56], ["M9", 49.36, 36.76], ["M9", 49.36, 39.96], ["M9", 49.36, 43.16], ["M9", 49.36, 46.36],
  ["M9", 52.96, 33.56], ["M9", 52.96, 36.76], ["M9", 52.96, 39.96], ["M9", 52.96, 43.16], ["M9", 52.96, 46.36],
  ["M9", 56.56, 33.56], ["M9", 56.56, 36.76], ["M9", 56.56, 39.96], ["M9", 56.56, 43.16], ["M9", 56.56, 46.36],
  ["M9", 42.16, 76.76], ["M9", 42.16, 79.96], ["M9", 42.16, 83.16], ["M9", 42.16, 86.36], ["M9", 42.16, 89.56],
  ["M9", 45.76, 76.76], ["M9", 45.76, 79.96], ["M9", 45.76, 83.16], ["M9", 45.76, 86.36], ["M9", 45.76, 89.56],
  ["M9", 49.36, 76.76], ["M9", 49.36, 79.96], ["M9", 49.36, 83.16], ["M9", 49.36, 86.36], ["M9", 49.36, 89.56],
  ["M9", 52.96, 76.76], ["M9", 52.96, 79.96], ["M9", 52.96, 83.16], ["M9", 52.96, 86.36], ["M9", 52.96, 89.56],
  ["M9", 56.56, 76.76], ["M9", 56.56, 79.96], ["M9", 56.56, 83.16], ["M9", 56.56, 86.36], ["M9", 56.56, 89.56],
  ["M9", 42.16, 119.96], ["M9", 42.16, 123.16], ["M9", 42.16, 126.36], ["M9", 42.16, 129.56], ["M9", 42.16, 132.76],
  ["M9", 45.76, 119.96], ["M9", 45.76, 123.16], ["M9", 45.76, 126.36], ["M9", 45.76, 129.56], ["M9", 45.76, 132.76],
  ["M9", 49.36, 119.96], ["M9", 49.36, 123.16], ["M9", 49.36, 126.36], ["M9", 49.36, 129.56], ["M9", 49.36, 132.76],
  ["M9", 52.96, 119.96], ["M9", 52.96, 123.16], ["M9", 52.96, 126.36], ["M9", 52.96, 129.56], ["M9", 52.96, 132.76],
  ["M9", 56.56, 119.96], ["M9", 56.56, 123.16], ["M9", 56.56, 126.36], ["M9", 56.56, 129.56], ["M9", 56.56, 132.76],
  ["M9", 85.36, 33.56], ["M9", 85.36, 36.76], ["M9", 85.36, 39.96], ["M9", 85.36, 43.16], ["M9", 85.36, 46.36],
  ["M9", 88.96, 33.56], ["M9", 88.96, 36.76], ["M9", 88.96, 39.96], ["M9", 88.96, 43.16], ["M9", 88.96, 46.36],
  ["M9", 92.56, 33.56], ["M9", 92.56, 36.76], ["M9", 92.56, 39.96], ["M9", 92.56, 43.16], ["M9", 92.56, 46.36],
  ["M9", 96.16, 33.56], ["M9", 96.16, 36.76], ["M9", 96.16, 39.96], ["M9", 96.16, 43.16], ["M9", 96.16, 46.36],
  ["M9", 99.76, 33.56], ["M9", 99.76, 36.76], ["M9", 99.76, 39.96], ["M9", 99.76, 43.16], ["M9", 99.76, 46.36],
  ["M9", 85.36, 76.76], ["M9", 85.36, 79.96], ["M9", 85.36, 83.16], ["M9", 85.36, 86.36], ["M9", 85.36, 89.56],
  ["M9", 88.96, 76.76], ["M9", 88.96, 79.96], ["M9", 88.96, 83.16], ["M9", 88.96, 86.36], ["M9", 88.96, 89.56],
  ["M9", 92.56, 76.76], ["M9", 92.56, 79.96], ["M9", 92.56, 83.16], ["M9", 92.56, 86.36], ["M9", 92.56, 89.56],
  ["M9", 96.16, 76.76], ["M9", 96.16, 79.96], ["M9", 96.16, 83.16], ["M9", 96.16, 86.36], ["M9", 96.16, 89.56],
  ["M9", 99.76, 76.76], ["M9", 99.76, 79.96], ["M9", 99.76, 83.16], ["M9", 99.76, 86.36], ["M9", 99.76, 89.56],
  ["M9", 85.36, 119.96], ["M9", 85.36, 123.16], ["M9", 85.36, 126.36], ["M9", 85.36, 129.56], ["M9", 85.36, 132.76],
  ["M9", 88.96, 119.96], ["M9", 88.96, 123.16], ["M9", 88.96, 126.36], ["M9", 88.96, 129.56], ["M9", 88.96, 132.76],
  ["M9", 92.56, 119.96], ["M9", 92.56, 123.16], ["M9", 92.56, 126.36], ["M9", 92.56, 129.56], ["M9", 92.56, 132.76],
  ["M9", 96.16, 119.96], ["M9", 96.16, 123.16], ["M9", 96.16, 126.36], ["M9", 96.16, 129.56], ["M9", 96.16, 132.76],
  ["M9", 99.76, 119.96], ["M9", 99.76, 123.16], ["M9", 99.76, 126.36], ["M9", 99.76, 129.56], ["M9", 99.76, 132.76],
  ["M9", 128.56, 33.56], ["M9", 128.56, 36.76], ["M9", 128.56, 39.96], ["M9", 128.56, 43.16], ["M9", 128.56, 46.36],
  ["M9", 132.16, 33.56], ["M9", 132.16, 36.76], ["M9", 132.16, 39.96], ["M9", 132.16, 43.16], ["M9", 132.16, 46.36],
  ["M9", 135.76, 33.56], ["M9", 135.76, 36.76], ["M9", 135.76, 39.96], ["M9", 135.76, 43.16], ["M9", 135.76, 46.36],
  ["M9", 139.36, 33.56], ["M9", 139.36, 36.76], ["M9", 139.36, 39.96], ["M9", 139.36, 43.16], ["M9", 139.36, 46.36],
  ["M9", 142.96, 33.56], ["M9", 142.96, 36.76], ["M9", 142.96, 39.96], ["M9", 142.96, 43.16], ["M9", 142.96, 46.36],
  ["M9", 128.56, 76.76], ["M9", 128.56, 79.96], ["M9", 128.56, 83.16], ["M9", 128.56, 86.36], ["M9", 128.56, 89.56],
  ["M9", 132.16, 76.76], ["M9", 132.16, 79.96], ["M9", 132.16, 83.16], ["M9", 132.16, 86.36], ["M9", 132.16, 89.56],
  ["M9", 135.76, 76.76], ["M9", 135.76, 79.96], ["M9", 135.76, 83.16], ["M9", 135.76, 86.36], ["M9", 135.76, 89.56],
  ["M9", 139.36, 76.76], ["M9", 139.36, 79.96], ["M9", 139.36, 83.16], ["M9", 139.36, 86.36], ["M9", 139.36, 89.56],
  ["M9", 142.96, 76.76], ["M9", 142.96, 79.96], ["M9", 142.96, 83.16], ["M9", 142.96, 86.36], ["M9", 142.96, 89.56],
  ["M9", 128.56, 119.96], ["M9", 128.56, 123.16], ["M9", 128.56, 126.36], ["M9", 128.56, 129.56], ["M9", 128.56, 132.76],
  ["M9", 132.16, 119.96], ["M9", 132.16, 123.16], ["M9", 132.16, 126.36], ["M9", 132.16, 129.56], ["M9", 132.16, 132.76],
  ["M9", 135.76, 119.96], ["M9", 135.76, 123.16], ["M9", 135.76, 126.36], ["M9", 135.76, 129.56], ["M9", 135.76, 132.76],
  ["M9", 139.36, 119.96], ["M9", 139.36, 123.16], ["M9", 139.36, 126.36], ["M9", 139.36, 129.56], ["M9", 139.36, 132.76],
  ["M9", 142.96, 119.96], ["M9", 142.96, 123.16], ["M9", 142.96, 126.36], ["M9", 142.96, 129.56], ["M9", 142.96, 132.76],
  ["M9", 171.76, 33.56], ["M9", 171.76, 36.76], ["M9", 171.76, 39.96], ["M9", 171.76, 43.16], ["M9", 171.76, 46.36],
  ["M9", 175.36, 33.56], ["M9", 175.36, 36.76], ["M9", 175.36, 39.96], ["M9", 175.36, 43.16], ["M9", 175.36, 46.36],
  ["M9", 178.96, 33.56], ["M9", 178.96, 36.76], ["M9", 178.96, 39.96], ["M9", 178.96, 43.16], ["M9", 178.96, 46.36],
  ["M9", 182.56, 33.56], ["M9", 182.56, 36.76], ["M9", 182.56, 39.96], ["M9", 182.56, 43.16], ["M9", 182.56, 46.36],
  ["M9", 186.16, 33.56], ["M9", 186.16, 36.76], ["M9", 186.16, 39.96], ["M9", 186.16, 43.16], ["M9", 186.16, 46.36],
  ["M9", 171.76, 76.76], ["M9", 171.76, 79.96], ["M9", 171.76, 83.16], ["M9", 171.76, 86.36], ["M9", 171.76, 89.56],
  ["M9", 175.36, 76.76], ["M9", 175.36, 79.96], ["M9", 175.36, 83.16], ["M9", 175.36, 86.36], ["M9", 175.36, 89.56],
  ["M9", 178.96, 76.76], ["M9", 178.96, 79.96], ["M9", 178.96, 83.16], ["M9", 178.96, 86.36], ["M9", 178.96, 89.56],
  ["M9", 182.56, 76.76], ["M9", 182.56, 79.96], ["M9", 182.56, 83.16], ["M9", 182.56, 86.36], ["M9", 182.56, 89.56],
  ["M9", 186.16, 76.76], ["M9", 186.16, 79.96], ["M9", 186.16, 83.16], ["M9", 186.16, 86.36], ["M9", 186.16, 89.56],
  ["M9", 171.76, 119.96], ["M9", 171.76, 123.16], ["M9", 171.76, 126.36], ["M9", 171.76, 129.56], ["M9", 171.76, 132.76],
  ["M9", 175.36, 119.96], ["M9", 175.36, 123.16], ["M9", 175.36, 126.36], ["M9", 175.36, 129.56], ["M9", 175.36, 132.76],
  ["M9", 178.96, 119.96], ["M9", 178.96, 123.16], ["M9", 178.96, 126.36], ["M9", 178.96, 129.56], ["M9", 178.96, 132.76],
  ["M9", 182.56, 119.96], ["M9", 182.56, 123.16], ["M9", 182.56, 126.36], ["M9", 182.56, 129.56], ["M9", 182.56, 132.76],
  ["M9", 186.16, 119.96], ["M9", 186.16, 123.16], ["M9", 186.16, 126.36], ["M9", 186.16, 129.56], ["M9", 186.16, 132.76],
  ["M9", 214.96, 33.56], ["M9", 214.96, 36.76], ["M9", 214.96, 39.96], ["M9", 214.96, 43.16], ["M9", 214.96, 46.36],
  ["M9", 218.56, 33.56], ["M9", 218.56, 36.76], ["M9", 218.56, 39.96], ["M9", 218.56, 43.16], ["M9", 218.56, 46.36],
  ["M9", 222.16, 33.56], ["M9", 222.16, 36.76], ["M9", 222.16, 39.96], ["M9", 222.16, 43.16], ["M9", 222.16, 46.36],
  ["M9", 225.76, 33.56], ["M9", 225.76, 36.76], ["M9", 225.76, 39.96], ["M9", 225.76, 43.16], ["M9", 225.76, 46.36],
  ["M9", 214.96, 76.76], ["M9", 214.96, 79.96], ["M9", 214.96, 83.16], ["M9", 214.96, 86.36], ["M9", 214.96, 89.56],
  ["M9", 218.56, 76.76], ["M9", 218.56, 79.96], ["M9", 218.56, 83.16], ["M9", 218.56, 86.36], ["M9", 218.56, 89.56],
  ["M9", 222.16, 76.76], ["M9", 222.16, 79.96], ["M9", 222.16, 83.16], ["M9", 222.16, 86.36], ["M9", 222.16, 89.56],
  ["M9", 225.76, 76.76], ["M9", 225.76, 79.96], ["M9", 225.76, 83.16], ["M9", 225.76, 86.36], ["M9", 225.76, 89.56],
  ["M9", 214.96, 119.96], ["M9", 214.96, 123.16], ["M9", 214.96, 126.36], ["M9", 214.96, 129.56], ["M9", 214.96, 132.76],
  ["M9", 218.56, 119.96], ["M9", 218.56, 123.16], ["M9", 218.56, 126.36], ["M9", 218.56, 129.56], ["M9", 218.56, 132.76],
  ["M9", 222.16, 119.96], ["M9", 222.16, 123.16], ["M9", 222.16, 126.36], ["M9", 222.16, 129.56], ["M9", 222.16, 132.76],
  ["M9", 225.76, 119.96], ["M9", 225.76, 123.16], ["M9", 225.76, 126.36], ["M9", 225.76, 129.56], ["M9", 225.76, 132.76],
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

# Logic power on the sustained workload: at most 70% of release 1.1's
# 39.84 mW at this revision (power_mw 232.41 less macro_power_mw 192.57)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 27.9
