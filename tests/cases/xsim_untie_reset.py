#!/usr/bin/env python3
# Reset break: a unit's local reset register tied to its inactive level

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_netlist import Netlist, cell_outputs  # noqa: E402
from trace_scan_chains import source  # noqa: E402

# The AXI4 port registers its reset once more in rst_q, which clears the skid
# entry behind s_axi_awready. Tying only the ready register's own reset term
# would leave it known after the release, because it is recomputed each cycle
# from that entry, so the unit's reset register is broken instead.
DEFAULT_FLOP = "u_axi_slave_port.rst_q$_DFF_P_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--flop", default=DEFAULT_FLOP)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, cell_outputs(args.models))
    if args.flop not in netlist.pins:
        sys.exit(f"xsim_untie_reset: no instance {args.flop}")

    # Find the synchronizer behind the flop's D through buffers and inverters.
    # Its RESETN forces QN high, so QN is low once the reset is released.
    data = netlist.pins[args.flop]["D"]
    synchronizer, pin, inversion = source(netlist, data)
    if synchronizer is None or pin != "QN" or not netlist.cells[synchronizer].startswith("DFFASR"):
        sys.exit(f"xsim_untie_reset: D of {args.flop} does not come from a reset synchronizer")
    level = inversion
    cell = "TIEHIx1_ASAP7_75t_L" if level else "TIELOx1_ASAP7_75t_L"
    output_pin = "H" if level else "L"

    # tie D to that level with a cell of its own
    text = Path(args.netlist).read_text()
    text = netlist.replace(text, args.flop, "D", "broken_reset_tie")
    text, count = re.subn(r"\nendmodule\s*$",
                          f"\n {cell} broken_reset_tie_cell (.{output_pin}(broken_reset_tie));\nendmodule\n", text)
    if count != 1:
        sys.exit("xsim_untie_reset: no end of module found")
    text = text.replace(" wire ", " wire broken_reset_tie;\n wire ", 1)
    Path(args.output).write_text(text)
    print(f"xsim_untie_reset: D of {args.flop} ({data}, from {synchronizer}) tied to {level} by {cell}")


if __name__ == "__main__":
    main()
