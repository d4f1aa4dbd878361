#!/usr/bin/env python3
# Faster hold buffers in a routed DEF

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: speed_hold_buffers.py ROUTED.def OUT.def")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Swap every LVT hold buffer for its SLVT twin, which has the same footprint
# and pins, so that the routed wires still meet it. The padded paths then
# lose a share of their padding and miss hold at the fast corner.
pattern = re.compile(r"^(\s*- hold\d+ \w+?_ASAP7_75t_)L\b", re.M)
text, count = pattern.subn(r"\1SL", text)
if count == 0:
    sys.exit("speed_hold_buffers: no LVT hold buffer found")
open(target, "w").write(text)
print(f"speed_hold_buffers: {count} hold buffers swapped to SLVT in {target}")
