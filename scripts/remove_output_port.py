#!/usr/bin/env python3
# Output port removal from a flat netlist

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: remove_output_port.py NETLIST.v PORT OUT.v")
source, port, target = sys.argv[1:]
text = open(source).read()

# drop the port from the header and keep its net as a wire
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
header, dropped = re.subn(rf"\s*\b{re.escape(port)}\b,?", "", header, count=1)
body, declared = re.subn(rf"^(\s*)output(\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;)",
                         r"\1wire\2", body, count=1, flags=re.M)
if not (dropped and declared):
    sys.exit(f"remove_output_port: no output {port} in {source}")
header = re.sub(r",\s*$", "", header)

open(target, "w").write(header + body)
print(f"remove_output_port: {port} is a wire in {target}")
