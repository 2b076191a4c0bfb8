#!/usr/bin/env python3
"""Draw where the spare groups of a routed level sit, as a PNG."""
import argparse
import re
import struct
import zlib
from collections import defaultdict

BACKGROUND = (24, 24, 24)
DIE = (90, 90, 90)
MACRO = (40, 80, 150)
CELLS = (60, 60, 60)
GROUP = (230, 40, 40)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    places = []
    in_components = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        places.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
                    pending = ""
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, places


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, places = read_def(args.def_path)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * args.scale) - grow)
        right = min(width - 1, int((x1 - die[0]) * args.scale) + grow)
        top = max(0, height - 1 - int((y1 - die[1]) * args.scale) - grow)
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * args.scale) + grow)
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:(row * width + right + 1) * 3] = bytes(colour) * (right - left + 1)

    fill(die[0], die[1], die[2], die[3], DIE)
    groups = defaultdict(list)
    for name, master, x, y, orient in places:
        if master not in sizes:
            raise SystemExit(f"{name}: no size for {master} in the LEFs")
        size_x, size_y = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            size_x, size_y = size_y, size_x
        box = (x, y, x + size_x, y + size_y)
        group = re.match(r"spare_(g\d+)_", name)
        if group:
            groups[group.group(1)].append(box)
        elif size_x * size_y > 20:
            fill(*box, MACRO)
        elif not master.startswith(("FILLER", "TAPCELL")):
            fill(*box, CELLS)
    if not groups:
        raise SystemExit(f"{args.def_path}: no spare cell")
    for boxes in groups.values():
        fill(min(box[0] for box in boxes), min(box[1] for box in boxes),
             max(box[2] for box in boxes), max(box[3] for box in boxes), GROUP, grow=1)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(groups)} groups of {sum(len(boxes) for boxes in groups.values())} cells")


if __name__ == "__main__":
    main()
