#!/usr/bin/env python3
"""Copy a routed DEF with the scan enable's buffers made weak.

Every BUFx2 of the tree that scan_en drives, found by following the nets from
the port through each buffer's A and Y pins, becomes the HB2xp67 of its
threshold, a delay cell of the same outline whose A and Y pins lie on the
same tracks. Its drive is a third of the BUFx2's, so the nets behind it
break the libraries' transition limit, while the wires still meet the pins.
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: weaken_scan_enable.py ROUTED.def OUT.def")
source, target = sys.argv[1:3]
text = open(source).read()

components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not components or not nets:
    sys.exit(f"weaken_scan_enable: no COMPONENTS or NETS section in {source}")
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))

# the pins of each net, and the net on each instance pin, from each net's head
# (its name and pins, before the first '+')
pin_net = {}
net_pins = {}
for head in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", nets.group(1), re.M):
    name = head.group(1)
    pins = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
    net_pins[name] = pins
    for inst, pin in pins:
        pin_net[(inst, pin)] = name

if "scan_en" not in net_pins:
    sys.exit(f"weaken_scan_enable: no net scan_en in {source}")
weak = []
seen = set()
todo = ["scan_en"]
while todo:
    net = todo.pop()
    if net in seen:
        continue
    seen.add(net)
    for inst, pin in net_pins[net]:
        master = masters.get(inst, "")
        if pin != "A" or not re.match(r"(BUF|HB)", master):
            continue
        if master.startswith("BUFx2_"):
            weak.append(inst)
        out = pin_net.get((inst, "Y"))
        if out:
            todo.append(out)
if not weak:
    sys.exit("weaken_scan_enable: the scan enable's tree has no BUFx2")

names = set(weak)
def swap(match):
    if match.group(1) in names:
        return match.group(0).replace("BUFx2_", "HB2xp67_", 1)
    return match.group(0)
body = re.sub(r"^(?:\s*- )(\S+) BUFx2_ASAP7_75t_\w+", swap, components.group(1), flags=re.M)
text = text[:components.start(1)] + body + text[components.end(1):]
open(target, "w").write(text)
print(f"weaken_scan_enable: {len(weak)} BUFx2 of the scan enable's tree ({len(seen)} nets) made HB2xp67 in {target}")
