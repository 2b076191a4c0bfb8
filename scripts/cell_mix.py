#!/usr/bin/env python3
"""Threshold mix and buffer counts of a placed or routed DEF, for the run records."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def components(path):
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                yield fields[1], fields[2]
    raise SystemExit(f"cell mix: {path} has no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()
    print(f"{'DEF':56} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'SLVT %':>7} {'hold bufs':>9} {'repair':>7}")
    for path in arguments.defs:
        counts = {"SL": 0, "L": 0, "R": 0}
        hold = repair = 0
        for name, master in components(path):
            match = KIT_CELL.match(master)
            if not match:
                continue
            if PHYSICAL.match(match.group(1)):
                continue
            counts[match.group(2)] += 1
            if name.startswith("hold"):
                hold += 1
            elif re.match(r"^(rebuffer|split|gate_sizing|load_slew|wire)", name):
                repair += 1
        total = sum(counts.values())
        if not total:
            sys.exit(f"cell mix: no kit cells in {path}")
        print(f"{path:56} {total:7d} {counts['SL']:6d} {counts['L']:6d} {counts['R']:6d} "
              f"{100.0 * counts['SL'] / total:7.2f} {hold:9d} {repair:7d}")


if __name__ == "__main__":
    main()
