#!/usr/bin/env python3
# One-gate netlist fault

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_gate.py NETLIST.v OUT.v")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# index the instances by the nets they drive
instance = re.compile(r"^ (\w+) (\S+)\s+\(([^;]*?)\);", re.S | re.M)
drivers = {}
gates = []
for match in instance.finditer(text):
    cell, name, pins = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", pins))
    for output in ("Y", "QN"):
        if output in pins:
            drivers[pins[output]] = (cell, pins)
    gates.append((match, cell, name, pins))

# Find the flops that drive a functional output port through buffers and inverters
# alone, and the gate behind each one's data pin, so that a fault there shows
# at the port one cycle later.
ports = []
for match in re.finditer(r"^\s*output\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
    high, low, port = match.groups()
    if high is None:
        ports.append(port)
    else:
        ports.extend(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
def through_buffers(net):
    while net in drivers and re.match(r"(BUF|INV|HB)", drivers[net][0]):
        net = drivers[net][1]["A"]
    return net

port_flops = {}
for port in ports:
    if port.startswith("scan_out"):
        continue
    net = through_buffers(port)
    if net in drivers and drivers[net][0].startswith("SDFH"):
        port_flops[through_buffers(drivers[net][1]["D"])] = port

# take the first two-input AND on such a data pin, in netlist order
for match, cell, name, pins in gates:
    if re.fullmatch(r"AND2x2_ASAP7_75t_(L|SL)", cell) and pins.get("Y") in port_flops:
        break
else:
    sys.exit("swap_gate: no AND2x2 loads the data pin of a flop at an output port")

# make it an OR with the same pins
start, end = match.span()
changed = text[start:end].replace("AND2x2_", "OR2x2_", 1)
open(target, "w").write(text[:start] + changed + text[end:])
print(f"swap_gate: {name} is now {cell.replace('AND2x2_', 'OR2x2_')}, "
      f"on the data pin of the flop that drives {port_flops[pins['Y']]}")
