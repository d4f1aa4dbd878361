#!/usr/bin/env python3
"""Bad copies of the hand-off views, each with one fault that the view checks must find."""

import os
import re
import sys

DESIGN = "rls_initiator"
VIEWS = [f"{DESIGN}.{kind}" for kind in ("lef", "v", "gds")] + [f"{DESIGN}_cells.txt"] + [
    f"{DESIGN}_{mode}.sdc" for mode in ("func", "shift")] + [
    f"{DESIGN}_{corner}.{kind}" for corner in ("slow", "fast", "typ") for kind in ("lib", "spef")
]


def group_end(text, start):
    # index just past the brace that closes the group opening at or after start
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("views_bad: unbalanced group")


def drop_liberty_pin(views, text):
    start = text.index('    pin("s_axi_wdata[5]")')
    return text[:start] + text[group_end(text, start) + 1:]


def drop_clock_arcs(views, text):
    # every hold check of the configuration port against cfg_clk
    pattern = re.compile(r'      timing\(\) \{\n        related_pin : "cfg_clk";\n        timing_type : hold_rising;')
    dropped = 0
    while True:
        found = pattern.search(text)
        if not found:
            break
        text = text[:found.start()] + text[group_end(text, found.start()) + 1:]
        dropped += 1
    if dropped == 0:
        raise SystemExit("views_bad: no hold arc of cfg_clk to drop")
    print(f"views_bad: {dropped} hold arcs of cfg_clk dropped")
    return text


def truncate(views, text):
    return text[: len(text) // 2]


def drop_lef_pin(views, text):
    start = text.index("  PIN rx_ack_valid\n")
    end = text.index("  END rx_ack_valid\n", start) + len("  END rx_ack_valid\n")
    return text[:start] + text[end:]


def func_as_shift(views, text):
    # the functional constraints in the place of the shift mode's
    with open(os.path.join(views, f"{DESIGN}_func.sdc")) as handle:
        return handle.read()


CASES = {
    "liberty_pin": (f"{DESIGN}_slow.lib", drop_liberty_pin),
    "liberty_clock_arcs": (f"{DESIGN}_fast.lib", drop_clock_arcs),
    "liberty_truncated": (f"{DESIGN}_typ.lib", truncate),
    "lef_pin": (f"{DESIGN}.lef", drop_lef_pin),
    "sdc_mode": (f"{DESIGN}_shift.sdc", func_as_shift),
    "gds_label": (f"{DESIGN}.gds", None),
}


def drop_gds_label(views, bad):
    # the GDS without the label of one AXI4 pin, written again by its reader
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(os.path.join(views, f"{DESIGN}.gds"))
    top = layout.cell(DESIGN)
    dropped = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each(kdb.Shapes.STexts)):
            if shape.text.string == "s_axi_awvalid":
                top.shapes(index).erase(shape)
                dropped += 1
    if dropped == 0:
        raise SystemExit("views_bad: no label of s_axi_awvalid in the GDS")
    layout.write(os.path.join(bad, f"{DESIGN}.gds"))
    print(f"views_bad: {dropped} labels of s_axi_awvalid dropped")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: views_bad.py {{{','.join(CASES)}}} VIEWS_DIR BAD_DIR")
    case, views, bad = sys.argv[1:]
    name, change = CASES[case]
    os.makedirs(bad, exist_ok=True)

    # link the good views, and write the changed one as a copy
    for view in VIEWS:
        target = os.path.join(bad, view)
        if os.path.lexists(target):
            os.remove(target)
        if view != name and os.path.exists(os.path.join(views, view)):
            os.symlink(os.path.abspath(os.path.join(views, view)), target)
    if change is None:
        drop_gds_label(views, bad)
    else:
        with open(os.path.join(views, name)) as handle:
            text = handle.read()
        changed = change(views, text)
        if changed == text:
            sys.exit(f"views_bad: {case} left {name} unchanged")
        with open(os.path.join(bad, name), "w") as handle:
            handle.write(changed)
    print(f"views_bad: {case}: {bad}/{name} written")


if __name__ == "__main__":
    main()
