import re
import sys

import klayout.db as db

# The abstract covers each used layer with one obstruction over the die, the
# supply pins included. The top joins those pins from the layer above, so the
# obstruction on their layer is cut back to leave each pin free with room for
# spacing.

if len(sys.argv) != 5:
    sys.exit("usage: abstract_supply.py ABSTRACT_LEF LAYER CLEARANCE_UM OUTPUT_LEF")
source, layer, clearance, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
units = 1000
rectangle = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")

with open(source) as handle:
    lines = handle.read().split("\n")


def box(line):
    found = rectangle.search(line)
    return db.Box(*(round(float(value) * units) for value in found.groups())) if found else None


# SUPPLY PINS ON THE LAYER
pins = db.Region()
supply, current_layer, section = False, None, None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        section, supply = "pin", False
    elif words[:1] == ["OBS"]:
        section = "obs"
    elif words[:1] == ["END"] and section == "obs":
        section = None
    elif words[:1] == ["USE"] and section == "pin":
        supply = words[1] in ("POWER", "GROUND")
    elif words[:1] == ["LAYER"]:
        current_layer = words[1]
    elif section == "pin" and supply and current_layer == layer and box(line):
        pins.insert(box(line))
if pins.is_empty():
    sys.exit(f"{source}: no supply pin on {layer}")

# OBSTRUCTION OF THE LAYER, CUT BACK
output, obstruction, in_obs, current_layer, insert_at = [], db.Region(), False, None, None
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        current_layer = words[1]
        if current_layer == layer:
            insert_at = len(output) + 1
    elif in_obs and current_layer == layer and box(line):
        obstruction.insert(box(line))
        continue
    output.append(line)
if insert_at is None:
    sys.exit(f"{source}: no obstruction on {layer}")

kept = obstruction - pins.sized(round(clearance * units))
pieces = kept.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
boxes = sorted(polygon.bbox() for polygon in pieces.each())
if any(not polygon.is_box() for polygon in pieces.each()):
    sys.exit(f"{source}: the cut obstruction on {layer} is not made of rectangles")
if not (db.Region(boxes) & pins).is_empty():
    sys.exit(f"{source}: the obstruction still covers a supply pin")
output[insert_at:insert_at] = [
    "     RECT  %.3f %.3f %.3f %.3f ;" % (b.left / units, b.bottom / units, b.right / units, b.top / units)
    for b in boxes]

with open(target, "w") as handle:
    handle.write("\n".join(output))
print(f"{target}: {pins.count()} supply pins on {layer} left free, {len(boxes)} obstruction rectangles")
