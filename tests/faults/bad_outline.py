#!/usr/bin/env python3
"""Deliberate test bug: grows the DIEAREA of a DEF by 10% at the same aspect, in place.

The rows, and so the core, stay where they are. Pins on the east and north edges move out with the die,
so that only the outline misses its targets.
"""

import math
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()

point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

for index, line in enumerate(lines):
    if line.startswith("DIEAREA"):
        corners = [tuple(map(int, match)) for match in point.findall(line)]
        break
else:
    sys.exit(f"bad_outline: no DIEAREA in {path}")
if len(corners) != 2:
    sys.exit(f"bad_outline: DIEAREA of {path} is not a rectangle")

(west, south), (east, north) = corners
scale = math.sqrt(1.1)
new_east = west + 2 * round((east - west) * scale / 2)
new_north = south + 2 * round((north - south) * scale / 2)
lines[index] = f"DIEAREA ( {west} {south} ) ( {new_east} {new_north} ) ;\n"

# Edge pins
in_pins = False
boxes = []
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PINS"]:
        in_pins = True
    elif words[:2] == ["END", "PINS"]:
        break
    if not in_pins:
        continue
    if words[:1] == ["-"]:
        boxes = []
    elif words[:2] == ["+", "LAYER"]:
        boxes.append([tuple(map(int, match)) for match in point.findall(line)])
    elif words[:2] in (["+", "PLACED"], ["+", "FIXED"]) and boxes:
        x, y = map(int, point.search(line).groups())
        right = max(x + box[1][0] for box in boxes)
        top = max(y + box[1][1] for box in boxes)
        new_x = x + (new_east - east if right == east else 0)
        new_y = y + (new_north - north if top == north else 0)
        if (new_x, new_y) != (x, y):
            lines[number] = point.sub(f"( {new_x} {new_y} )", line, count=1)
            moved += 1
if not in_pins:
    sys.exit(f"bad_outline: no PINS in {path}")

with open(path, "w") as handle:
    handle.writelines(lines)
print(f"bad_outline: DIEAREA of {path} is now ( {west} {south} ) ( {new_east} {new_north} ), {moved} edge pins moved")
