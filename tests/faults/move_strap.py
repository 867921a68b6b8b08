#!/usr/bin/env python3
"""Deliberate test bug: moves the first VDD M7 strap of a DEF by 0.8 um, in place."""

import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()

in_vdd = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["-", "VDD"]:
        in_vdd = True
    elif words[:1] == ["-"]:
        in_vdd = False
    if in_vdd and "M7" in words[:2] and "STRIPE" in words and words.count("(") == 2:
        first = words.index("(")
        for offset in (first + 1, first + 5):
            if words[offset] != "*":
                words[offset] = str(int(words[offset]) + 800)
        lines[index] = "      " + " ".join(words) + "\n"
        break
else:
    sys.exit(f"move_strap: no VDD M7 strap in {path}")

with open(path, "w") as handle:
    handle.writelines(lines)
print(f"move_strap: moved the VDD M7 strap of line {index + 1} of {path}")
