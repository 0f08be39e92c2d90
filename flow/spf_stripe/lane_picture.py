#!/usr/bin/env python3
"""Lane picture of the stripe tile

Usage: lane_picture.py DEF PNG LEF [LEF ...]
"""

import re
import struct
import sys
import zlib

LANES = 8
SCALE = 12
COLOURS = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
    (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230),
]
SHARED = (255, 255, 255)
LOGIC = (70, 70, 70)
BACKGROUND = (0, 0, 0)
EDGE = (120, 120, 120)


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pending = ""
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units))
    return die, components


def lane_of(name):
    match = re.match(r"u_(?:pe|ctx)(\d)\.", name)
    if match:
        return int(match.group(1))
    match = re.match(r"(data_r1|cond_r1|cfg_data_r1)\[(\d+)\]", name)
    if match:
        width = {"data_r1": 16, "cond_r1": 1, "cfg_data_r1": 8}[match.group(1)]
        return int(match.group(2)) // width
    return None


def is_register(master):
    return re.match(r"S?DFF|SDF", master) is not None


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, png_file = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:])
    die, components = read_def(def_file)
    if die is None or not components:
        sys.exit(f"lane picture: no die or no placed components in {def_file}")
    print(f"lane picture: {len(components)} placed components in {def_file}")

    x0, y0, x1, y1 = die[0], die[1], die[2], die[3]
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        for py in range(max(0, int((y1 - top) * SCALE)), min(height, int((y1 - bottom) * SCALE) + 1)):
            start = max(0, int((left - x0) * SCALE))
            end = min(width, int((right - x0) * SCALE) + 1)
            pixels[(py * width + start) * 3:(py * width + end) * 3] = bytes(colour) * (end - start)

    # Colour each register by its lane and count those in their own band,
    # lane 0 at the north

    band = (y1 - y0) / LANES
    inside = [0] * LANES
    total = [0] * LANES
    spread = [0.0] * LANES
    registers = []
    for name, master, x, y in components:
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if not is_register(master):
            fill(x, y, x + cell_width, y + cell_height, LOGIC)
            continue
        registers.append((name, x, y, cell_width, cell_height))

    for name, x, y, cell_width, cell_height in registers:
        lane = lane_of(name)
        colour = SHARED if lane is None else COLOURS[lane]
        fill(x, y, x + cell_width, y + cell_height, colour)
        if lane is None:
            continue
        centre = y + cell_height / 2
        total[lane] += 1
        own_top = y1 - lane * band
        if own_top - band <= centre < own_top:
            inside[lane] += 1
        spread[lane] += abs(centre - (own_top - band / 2))

    # Draw the band edges
    for lane in range(1, LANES):
        py = int(lane * band * SCALE)
        for px in range(0, width, 4):
            pixels[(py * width + px) * 3:(py * width + px + 2) * 3] = bytes(EDGE) * 2

    write_png(png_file, pixels, width, height)
    print("lane registers in_band mean_offset_um")
    for lane in range(LANES):
        if total[lane]:
            print(f"{lane} {total[lane]} {inside[lane] / total[lane]:.3f} {spread[lane] / total[lane]:.2f}")
    all_total = sum(total)
    if all_total == 0:
        sys.exit("lane picture: no lane registers found")
    print(f"all {all_total} {sum(inside) / all_total:.3f} {sum(spread) / all_total:.2f}")
    print(f"lane picture: wrote {png_file}")


if __name__ == "__main__":
    main()
