#!/usr/bin/env python3
"""Draw a window of a routed level with the wires of some nets, as a PNG."""
import argparse
import re

from spare_picture import BACKGROUND, CELLS, read_def, read_sizes, write_png

MARKED = (230, 40, 40)
GATES = (230, 150, 40)
LAYERS = {
    "M2": (80, 160, 255),
    "M3": (60, 210, 90),
    "M4": (240, 220, 60),
    "M5": (240, 120, 200),
    "M6": (150, 110, 255),
    "M7": (80, 230, 230),
}


def read_routes(path, names):
    """Wire segments (layer, x0, y0, x1, y1) in um of each named net."""
    units = 1000.0
    routes = {name: [] for name in names}
    seen = set()
    current = None
    text = ""
    in_nets = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                in_nets = False
            elif in_nets:
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    text = ""
                    if current in routes:
                        seen.add(current)
                if current in routes:
                    text += " " + line.strip()
                    if text.rstrip().endswith(";"):
                        routes[current] = segments(text, units)
                        current = None
    missing = [name for name in names if name not in seen]
    if missing:
        raise SystemExit(f"{path}: no net {', '.join(missing)}")
    return routes


def segments(text, units):
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
            elif words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index = words.index(")", index) + 1
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            found.append((layer, *start, *end))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--marked", nargs="+", default=[], help="cells drawn in red")
    parser.add_argument("--gates", nargs="+", default=[], help="cells drawn in orange")
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour, grow=0):
        column0 = max(0, int((left - x0) * args.scale) - grow)
        column1 = min(width - 1, int((right - x0) * args.scale) + grow)
        row0 = max(0, height - 1 - int((top - y0) * args.scale) - grow)
        row1 = min(height - 1, height - 1 - int((bottom - y0) * args.scale) + grow)
        for row in range(row0, row1 + 1):
            if column1 >= column0:
                pixels[(row * width + column0) * 3:(row * width + column1 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    sizes = read_sizes(args.lef)
    _, places = read_def(args.def_path)
    drawn = {}
    for name, master, x, y, orient in places:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        size_x, size_y = sizes[master]
        if x + size_x < x0 or x > x1 or y + size_y < y0 or y > y1:
            continue
        box = (x + 0.02, y + 0.02, x + size_x - 0.02, y + size_y - 0.02)
        if name in args.marked or name in args.gates:
            drawn[name] = box
        else:
            fill(*box, CELLS)
    for name in args.marked + args.gates:
        if name not in drawn:
            raise SystemExit(f"{name} is not in the window")

    routes = read_routes(args.def_path, args.nets)
    half = 0.04
    count = 0
    for name, found in routes.items():
        for layer, start_x, start_y, end_x, end_y in found:
            if layer not in LAYERS:
                continue
            fill(min(start_x, end_x) - half, min(start_y, end_y) - half,
                 max(start_x, end_x) + half, max(start_y, end_y) + half, LAYERS[layer])
            count += 1
    # The marked cells go over the wires, so that their pins show.
    for name, box in drawn.items():
        fill(*box, MARKED if name in args.marked else GATES, grow=2)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {len(drawn)} marked cells, {count} wire segments of {len(routes)} nets")


if __name__ == "__main__":
    main()
