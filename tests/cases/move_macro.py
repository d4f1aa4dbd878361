#!/usr/bin/env python3
"""Copy a DEF with one macro moved east by a distance in database units, to show that the floorplan comparison fails."""
import re
import sys

source, target, macro, distance = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
entry = re.search(r"^\s*- " + re.escape(macro) + r" \S+ .*?;", text, re.M)
if not entry:
    sys.exit(f"move_macro: no macro {macro} in {source}")
place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry.group(0))
if not place:
    sys.exit(f"move_macro: macro {macro} is not placed")
moved = entry.group(0).replace(place.group(0),
                               f"+ {place.group(1)} ( {int(place.group(2)) + distance} {place.group(3)} )")
open(target, "w").write(text[:entry.start()] + moved + text[entry.end():])
print(f"move_macro: {macro} moved {distance} east in {target}")
