#!/usr/bin/env python3
"""Copy a routed DEF with the wires of one signal net taken out."""
import sys

source, target, net = sys.argv[1:4]
out = []
in_nets = False
in_target = False
removed = 0
with open(source) as lines:
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped.startswith("END NETS"):
            in_nets = False
        if in_nets and stripped.startswith("- "):
            in_target = stripped.split()[1] == net
        if in_target and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
            removed += 1
            if stripped.endswith(";"):
                out.append("  ;\n")
                in_target = False
            continue
        out.append(line)
if not removed:
    sys.exit(f"net {net} has no wires in {source}")
with open(target, "w") as handle:
    handle.writelines(out)
print(f"unroute: took {removed} wire lines of {net} out of {target}")
