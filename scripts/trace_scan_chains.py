#!/usr/bin/env python3
# Scan chain trace of a gate-level netlist

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, cell_outputs  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


def read_chain_file(path):
    """Return {chain: (clock, length, [flop names])} from the stitch record."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"scan trace: {path}:{number}: unparsed line")
        members = [name.replace("\\[", "[").replace("\\]", "]") for name in fields[3].split()]
        if len(members) != int(fields[2]):
            sys.exit(f"scan trace: {path}:{number}: {len(members)} names for length {fields[2]}")
        chains[int(fields[0])] = (fields[1], int(fields[2]), members)
    return chains


def forward(netlist, net):
    """Return the loads behind a net through buffers and inverters, each with its inversion."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells.get(instance, "")
            output = netlist.pins.get(instance, {}).get("Y")
            if instance is not None and pin == "A" and output and (BUFFER.match(cell) or INVERTER.match(cell)):
                pending.append((output, inversion ^ bool(INVERTER.match(cell))))
            else:
                reached.append((instance, pin, inversion))
    return reached


def source(netlist, net):
    """Return the driver of a net behind buffers and inverters, with the inversion on the way."""
    inversion = 0
    for _ in range(64):
        instance, pin = netlist.driver.get(net, (None, None))
        cell = netlist.cells.get(instance, "")
        if instance is not None and (BUFFER.match(cell) or INVERTER.match(cell)):
            inversion ^= bool(INVERTER.match(cell))
            net = netlist.pins[instance].get("A")
            continue
        return instance, pin, inversion
    return None, None, inversion


def trace(netlist, chain, errors):
    """Follow one chain from scan_in to scan_out; return its flops and its inversion."""
    members = []
    inversion = 0
    net = f"scan_in[{chain}]"
    visited = set()
    while True:
        loads = forward(netlist, net)
        inputs = [(instance, extra) for instance, pin, extra in loads
                  if pin == "SI" and SCAN_FLOP.match(netlist.cells.get(instance, ""))]
        outputs = [(pin, extra) for instance, pin, extra in loads if instance is None and pin.startswith("scan_out[")]
        where = members[-1] if members else f"scan_in[{chain}]"
        if len(inputs) + len(outputs) != 1:
            names = [name for name, _ in inputs] + [name for name, _ in outputs]
            errors.append(f"chain {chain}: {where} reaches {len(names)} scan inputs or outputs: {' '.join(names[:4])}")
            return members, inversion, False
        if outputs:
            port, extra = outputs[0]
            if port != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: {where} reaches {port}")
                return members, inversion, False
            return members, inversion ^ extra, True
        flop, extra = inputs[0]
        if flop in visited:
            errors.append(f"chain {chain}: loop at {flop}")
            return members, inversion, False
        visited.add(flop)
        members.append(flop)
        inversion ^= extra ^ 1
        net = netlist.pins[flop].get("QN")
        if net is None:
            errors.append(f"chain {chain}: {flop} drives nothing")
            return members, inversion, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--models", nargs="+", required=True, help="cell model files, for pin directions")
    parser.add_argument("--include", required=True, help="SystemVerilog include written for the testbench")
    args = parser.parse_args()

    started = time.time()
    print(f"scan trace: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, cell_outputs(args.models))
    expected = read_chain_file(args.chain_file)
    errors = []
    if netlist.unknown_cells:
        errors.append("cells without a model: " + " ".join(sorted(netlist.unknown_cells)))

    # compare the chain count with the ports
    ports = sorted(int(port[9:-1]) for port in netlist.ports if port.startswith("scan_out["))
    print(f"scan trace: {len(netlist.cells)} instances, {len(ports)} scan outputs, "
          f"{len(expected)} chains in {args.chain_file}", flush=True)
    if sorted(expected) != list(range(len(ports))) or not ports:
        errors.append(f"chain file lists chains {sorted(expected)[:3]}..., netlist has {len(ports)} scan outputs")

    # every scan flop and clock gate takes scan_en as it is
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    clock_gates = [name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell)]
    for instance in scan_flops + clock_gates:
        net = netlist.pins[instance].get("SE")
        driver, pin, inversion = source(netlist, net) if net else (None, None, 0)
        if driver is not None or pin != "scan_en" or inversion:
            errors.append(f"{instance} takes {net} on SE, not scan_en")
    print(f"scan trace: {len(scan_flops)} scan flops and {len(clock_gates)} clock gates checked for scan_en",
          flush=True)

    # trace each chain and hold it against the chain file
    lengths = []
    inversions = []
    on_chains = set()
    for chain in range(len(ports)):
        clock, length, names = expected.get(chain, ("none", 0, []))
        members, inversion, complete = trace(netlist, chain, errors)
        on_chains.update(members)
        if not complete:
            inversion = length % 2
        elif members != names:
            first = next((i for i, (a, b) in enumerate(zip(members, names)) if a != b), min(len(members), len(names)))
            errors.append(f"chain {chain}: traced {len(members)} flops, chain file {length}, first difference at {first}")
        state = "matches the chain file" if complete and members == names else "DIFFERS"
        print(f"scan trace: chain {chain:2d} {clock:8s} traced {len(members):5d} flops, "
              f"file {length:5d}, inversion {inversion}, {state}", flush=True)
        lengths.append(length)
        inversions.append(inversion)

    unchained = len(scan_flops) - len(on_chains)
    if unchained:
        errors.append(f"{unchained} scan flops are on no chain")

    # write the chain figures for the testbench
    include = Path(args.include)
    include.parent.mkdir(parents=True, exist_ok=True)
    include.write_text(
        "// Generated by scripts/trace_scan_chains.py, not edited\n"
        f"localparam int CHAINS = {len(ports)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")

    for error in errors[:40]:
        print(f"scan trace: ERROR {error}")
    if len(errors) > 40:
        print(f"scan trace: ERROR and {len(errors) - 40} more")
    result = "FAIL" if errors else "PASS"
    print(f"scan trace: {result}, {len(ports)} chains, {len(on_chains)} of {len(scan_flops)} scan flops on chains, "
          f"{time.time() - started:.0f} s")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
