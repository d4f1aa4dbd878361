#!/usr/bin/env python3
# Faster cfg_clk delay cells in a routed DEF

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: speed_cfg_delay.py ROUTED.def OUT.def")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Swap each delay cell on cfg_clk for its SLVT twin, which has the same
# footprint and pins, so that the routed wires still meet them. cfg_clk then
# reaches its registers early, and paths from them into core_clk miss hold.
pattern = re.compile(r"^(\s*- cfg_clk_delay_\d+ \w+?_ASAP7_75t_)L\b", re.M)
text, count = pattern.subn(r"\1SL", text)
if count == 0:
    sys.exit("speed_cfg_delay: no cfg_clk delay cell found")
open(target, "w").write(text)
print(f"speed_cfg_delay: {count} cfg_clk delay cells swapped to SLVT in {target}")
