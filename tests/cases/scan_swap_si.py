#!/usr/bin/env python3
# Scan chain break: two scan inputs swapped

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import Netlist, cell_outputs  # noqa: E402
from trace_scan_chains import read_chain_file  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--positions", type=int, nargs=2, default=[300, 900])
    args = parser.parse_args()

    # pick two flops of one chain by position
    chains = read_chain_file(args.chain_file)
    members = chains[args.chain][2]
    first, second = (members[position] for position in args.positions)

    # Swap their scan inputs. The chain then skips the flops between the two
    # positions, which form a ring of their own, so it is shorter by their count.
    netlist = Netlist(args.netlist, cell_outputs(args.models))
    first_net = netlist.pins[first]["SI"]
    second_net = netlist.pins[second]["SI"]
    text = Path(args.netlist).read_text()
    text = netlist.replace(text, first, "SI", second_net)
    text = netlist.replace(text, second, "SI", first_net)
    Path(args.output).write_text(text)
    print(f"scan_swap_si: chain {args.chain}, SI of {first} ({first_net}) and {second} ({second_net}) swapped")


if __name__ == "__main__":
    main()
