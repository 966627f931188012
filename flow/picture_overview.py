#!/usr/bin/env python3
"""zrop layout overview picture"""

import os
import re
import struct
import sys
import zlib

import numpy as np

# colours by kind of object
BACKGROUND = (24, 24, 28)
DIE = (48, 48, 56)
CELLS_LOW = (60, 64, 80)
CELLS_HIGH = (150, 200, 255)
MACRO_FILL = {
    "fakeregfile_128x64": (214, 120, 48),
    "fakeregfile_32x46": (230, 200, 60),
}
MACRO_EDGE = (250, 250, 250)
PIN_COLOURS = [
    ("alloc_", (120, 230, 120)),
    ("cmpl_", (60, 180, 90)),
    ("color_", (240, 90, 200)),
    ("l2_", (90, 160, 255)),
    ("axi_", (255, 230, 90)),
    ("scan_", (180, 180, 180)),
    ("", (255, 255, 255)),
]


def read_sizes(lef_files):
    """Return the size in microns of every macro in the LEF files"""
    sizes = {}
    for name in lef_files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(def_file):
    """Return the units, die box, placed components and pin points of a DEF"""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            components.append((match.group(2), float(match.group(3)) / units,
                               float(match.group(4)) / units, match.group(5)))

    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            pins.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units))
    return die, components, pins


def write_png(name, image):
    """Write an RGB array as a PNG file"""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(name, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    def_file, out_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    platform = os.environ["PLATFORM_DIR"]
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    sizes = read_sizes(lefs)
    die, components, pins = read_def(def_file)
    print(f"picture: {len(components)} placed instances and {len(pins)} pins from {def_file}")

    # Scale the die to the picture, with a margin for the pin marks
    margin = 6
    scale = (width - 2 * margin) / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale)) + 2 * margin
    image = np.zeros((height, width, 3))
    image[:, :] = BACKGROUND

    def pixel(x, y):
        return margin + (x - die[0]) * scale, height - margin - (y - die[1]) * scale

    x0, y1 = pixel(die[0], die[1])
    x1, y0 = pixel(die[2], die[3])
    image[int(y0):int(y1), int(x0):int(x1)] = DIE

    # Shade each pixel by the share of it that standard cells cover
    density = np.zeros((height, width))
    macros = []
    for master, x, y, orient in components:
        if master in MACRO_FILL:
            macros.append((master, x, y, orient))
            continue
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        w, h = sizes[master]
        px, py = pixel(x + w / 2, y + h / 2)
        if 0 <= int(py) < height and 0 <= int(px) < width:
            density[int(py), int(px)] += w * h
    # Smooth over a few pixels, since most cells are narrower than one
    radius = 2
    padded = np.pad(density, radius)
    smooth = np.zeros_like(density)
    for dy in range(2 * radius + 1):
        for dx in range(2 * radius + 1):
            smooth += padded[dy:dy + height, dx:dx + width]
    density = np.clip(smooth / (2 * radius + 1) ** 2 * scale * scale, 0.0, 1.0)
    low = np.array(CELLS_LOW)
    high = np.array(CELLS_HIGH)
    cells = density > 0
    image[cells] = low + (high - low) * density[cells][:, None]

    # Fill the macros, with a light outline
    for master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        left, bottom = pixel(x, y)
        right, top = pixel(x + w, y + h)
        l, r, t, b = int(left), int(right), int(top), int(bottom)
        image[t:b, l:r] = MACRO_FILL[master]
        image[t, l:r] = MACRO_EDGE
        image[b - 1, l:r] = MACRO_EDGE
        image[t:b, l] = MACRO_EDGE
        image[t:b, r - 1] = MACRO_EDGE

    # Mark each pin on the nearest die edge in its interface's colour
    for name, x, y in pins:
        colour = next(c for prefix, c in PIN_COLOURS if name.startswith(prefix))
        px, py = pixel(x, y)
        distances = [x - die[0], die[2] - x, y - die[1], die[3] - y]
        side = distances.index(min(distances))
        if side == 0:
            image[int(py) - 1:int(py) + 1, 0:margin] = colour
        elif side == 1:
            image[int(py) - 1:int(py) + 1, width - margin:width] = colour
        elif side == 2:
            image[height - margin:height, int(px) - 1:int(px) + 1] = colour
        else:
            image[0:margin, int(px) - 1:int(px) + 1] = colour

    write_png(out_file, image)
    print(f"picture: wrote {out_file}, {width} by {height} pixels")


if __name__ == "__main__":
    main()
