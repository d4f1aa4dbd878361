#!/usr/bin/env python3
"""Copy a DEF with one pin moved to the middle of the north edge, to show that the floorplan check fails."""
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
x0, y0, x1, y1 = map(int, die.groups())
entry = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?;", text, re.M | re.S)
if not entry:
    sys.exit(f"move_pin_north: no pin {pin} in {source}")
moved = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", f"+ PLACED ( {(x0 + x1) // 2} {y1} ) S", entry.group(0))
if moved == entry.group(0):
    sys.exit(f"move_pin_north: pin {pin} is not placed")
open(target, "w").write(text[:entry.start()] + moved + text[entry.end():])
print(f"move_pin_north: {pin} moved to the north edge in {target}")
