#!/usr/bin/env python3
"""Bad copy of a revision's views for the interchange check: one pin on another layer, one bus wider."""

import os
import re
import sys

DESIGN = "rls_initiator"
PIN = "s_axi_awvalid"
BUS = "rx_cr_node"
OTHER_LAYER = {"M4": "M6", "M6": "M4", "M5": "M4"}


def move_pin(text):
    # the first layer of the pin's port goes to the other pin layer of its edge
    start = text.index(f"  PIN {PIN}\n")
    end = text.index(f"  END {PIN}\n", start)
    found = re.search(r"LAYER (M\d) ;", text[start:end])
    if not found:
        raise SystemExit(f"interchange_bad: pin {PIN} has no layer")
    layer = found.group(1)
    at = start + found.start(1)
    print(f"interchange_bad: pin {PIN} moved from {layer} to {OTHER_LAYER[layer]}")
    return text[:at] + OTHER_LAYER[layer] + text[at + len(layer):]


def widen_bus(text):
    # one bit more in the bus type, with its members left as they are
    start = text.index(f'  type ("{BUS}") {{')
    end = text.index("}", start)
    group = text[start:end]
    width = int(re.search(r"bit_width : (\d+);", group).group(1))
    first = int(re.search(r"bit_from : (\d+);", group).group(1))
    group = group.replace(f"bit_width : {width};", f"bit_width : {width + 1};")
    group = group.replace(f"bit_from : {first};", f"bit_from : {first + 1};")
    print(f"interchange_bad: bus type {BUS} widened from {width} to {width + 1} bits")
    return text[:start] + group + text[end:]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: interchange_bad.py VIEWS_DIR BAD_DIR")
    views, bad = sys.argv[1:]
    os.makedirs(bad, exist_ok=True)
    changes = {f"{DESIGN}.lef": move_pin, f"{DESIGN}_slow.lib": widen_bus}

    # link the other timing models, and write the changed views as copies
    for corner in ("fast", "typ"):
        name = f"{DESIGN}_{corner}.lib"
        target = os.path.join(bad, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(views, name)), target)
    for name, change in changes.items():
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        changed = change(text)
        if changed == text:
            sys.exit(f"interchange_bad: {name} unchanged")
        with open(os.path.join(bad, name), "w") as handle:
            handle.write(changed)
    print(f"interchange_bad: {bad} written")


if __name__ == "__main__":
    main()
