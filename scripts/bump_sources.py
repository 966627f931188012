#!/usr/bin/env python3
"""Write the supply-bump feed points of the IR-drop check from a layout.

The chip's bumps are taken to stand 43.2 um apart on each rail, VDD and VSS
in a checkerboard, each on a 16 um pad of the Pad layer. A pad joins,
through V9, every M9 strap of its own net whose centre line lies under it,
and feeds each such strap at five points 3.2 um apart. Straps of the other
net may pass under a pad without touching it.

Usage: bump_sources.py DEF [--check TOML]
  Prints the sources.VDD and sources.VSS lines of a [power] table, taken
  from the M9 straps in DEF. With --check, compares them with the lines in
  TOML instead, prints a check_bumps summary line and exits 1 on any
  difference.
"""
import re
import sys

PAD_UM = 16.0
POINT_STEP_UM = 3.2
POINTS = 5
# Bump centres: first column x, first row y and the pitch of both, in um.
# The rows of both rails, 21.6 um apart, are centred on the die's height,
# and continue up the die while a whole pad lies inside it.
BUMPS = {
    "VDD": (31.36, 18.36, 43.2),
    "VSS": (6.16, 39.96, 43.2),
}


def straps(def_path):
    """Centre x (um) of each vertical M9 strap of VDD and VSS in the DEF."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {"VDD": set(), "VSS": set()}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        if name not in found:
            continue
        for m in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)", block):
            x0 = int(m.group(2))
            if m.group(4) in ("*", m.group(2)):
                found[name].add(x0 / units)
    if not found["VDD"] or not found["VSS"]:
        sys.exit("bump_sources: no vertical M9 straps of VDD or VSS in " + def_path)
    return found, die_width, die_height


def sources(found, die_width, die_height):
    out = {}
    for net, (x0, y0, pitch) in BUMPS.items():
        rows = []
        y = y0
        while y + PAD_UM / 2 <= die_height + 1e-6:
            rows.append(y)
            y = round(y + pitch, 6)
        points = []
        x = x0
        while x < die_width:
            under = sorted(s for s in found[net] if abs(s - x) <= PAD_UM / 2 + 1e-6)
            if not under:
                sys.exit(f"bump_sources: the {net} bump at x={x:.2f} has no {net} strap under its pad")
            for y in rows:
                for s in under:
                    for i in range(POINTS):
                        dy = (i - (POINTS - 1) / 2) * POINT_STEP_UM
                        points.append((round(s, 3), round(y + dy, 3)))
            x = round(x + pitch, 6)
        out[net] = points
    return out


def render(out):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        pts = out[net]
        for i in range(0, len(pts), 5):
            row = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in pts[i:i + 5])
            lines.append("  " + row + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--check"):
        sys.exit(__doc__)
    found, die_width, die_height = straps(sys.argv[1])
    text = render(sources(found, die_width, die_height))
    if len(sys.argv) == 2:
        sys.stdout.write(text)
        return
    toml = open(sys.argv[3]).read()
    have = re.findall(r"^(?:sources\.\w+ = \[|  \[\"M9\".*|\])$", toml, re.M)
    want = text.splitlines()
    if have != want:
        extra = len(set(have) - set(want))
        missing = len(set(want) - set(have))
        print(f"check_bumps: FAIL {sys.argv[3]} differs from the straps under the pads of {sys.argv[1]}:"
              f" {extra} lines not expected, {missing} lines missing")
        sys.exit(1)
    points = sum(l.count('["M9"') for l in want)
    print(f"check_bumps: PASS {sys.argv[3]} feeds {points} points, every {sys.argv[1].split('/')[-1]} strap"
          " under each pad and no other")


if __name__ == "__main__":
    main()
