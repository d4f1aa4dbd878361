#!/usr/bin/env python3
"""GDS view check against the abstract and the database's cell counts"""

import argparse
import collections
import re
import sys
import time

import klayout.db as kdb


def note(text):
    print(f"check_gds: {text}", flush=True)


class Faults:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        self.count += 1
        print(f"check_gds: FAULT {text}", flush=True)


def label_layers(tech_file):
    # LABEL entries of the layer map in the KLayout technology file
    with open(tech_file) as handle:
        text = handle.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(path, design):
    """Outline and pin rectangles by layer of the abstract's macro, in microns."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    size = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", design]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", design]:
            break
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = collections.defaultdict(list)
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
            pins[pin][layer].append(numbers)
    if not inside:
        raise SystemExit(f"check_gds: {path} has no macro {design}")
    if size is None:
        raise SystemExit(f"check_gds: macro {design} in {path} has no SIZE")
    return size, origin, pins


def read_cells(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            master, count = line.split()
            counts[master] = int(count)
    if not counts:
        raise SystemExit(f"check_gds: {path} lists no cells")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="rls_initiator")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    options = parser.parse_args()

    design = options.design
    gds = f"{options.views}/{design}.gds"
    fault = Faults()

    layers = label_layers(options.tech)
    if not layers:
        raise SystemExit(f"check_gds: no LABEL layers in {options.tech}")
    size, origin, pins = read_lef(f"{options.views}/{design}.lef", design)
    cells = read_cells(f"{options.views}/{design}_cells.txt")
    note(f"abstract: {size[0]} x {size[1]} um, {len(pins)} pins; database: {sum(cells.values())} instances")

    # read the GDS
    start = time.time()
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except Exception as error:
        fault(f"GDS {gds} does not read: {error}")
        return finish(fault)
    note(f"read {gds} in {time.time() - start:.0f} s")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fault(f"GDS top cells are {tops}, not {design} alone")
        if design not in tops:
            return finish(fault)
    top = layout.cell(design)

    # outline
    box = top.dbbox()
    outline = kdb.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    grid = layout.dbu
    if any(abs(a - b) > grid / 2 for a, b in zip((box.left, box.bottom, box.right, box.top),
                                                 (outline.left, outline.bottom, outline.right, outline.top))):
        fault(f"GDS outline {box} is not the abstract's {outline}")

    # labels of the top cell by layer name
    labels = collections.defaultdict(list)
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels[(text.string, name)].append((text.x, text.y))
    labelled = {key[0] for key in labels}

    # every pin of the abstract is labelled on each of its layers, inside one of its shapes
    placed = 0
    for pin, shapes in sorted(pins.items()):
        for layer, rects in sorted(shapes.items()):
            points = labels.get((pin, layer), [])
            if not points:
                fault(f"GDS has no label of pin {pin} on {layer}")
                continue
            inside = [point for point in points if any(
                r[0] - grid <= point[0] <= r[2] + grid and r[1] - grid <= point[1] <= r[3] + grid for r in rects)]
            if not inside:
                fault(f"GDS label of pin {pin} on {layer} at {points[0]} lies outside the abstract's pin shapes")
            else:
                placed += 1
    for name in sorted(labelled - set(pins)):
        fault(f"GDS labels {name}, which the abstract has no pin of")
    note(f"labels: {placed} pin layers labelled inside their shapes, {len(labelled)} names")

    # instances of each master against the database's counts; vias are cells of their own
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            found[name] += instance.size()
    differ = sorted(master for master in set(found) | set(cells) if found.get(master, 0) != cells.get(master, 0))
    for master in differ[:10]:
        fault(f"GDS holds {found.get(master, 0)} instances of {master}, the database {cells.get(master, 0)}")
    if len(differ) > 10:
        fault(f"{len(differ) - 10} more masters differ in count from the database")
    note(f"instances: {sum(found.values())} in the GDS, {sum(cells.values())} in the database")
    return finish(fault)


def finish(fault):
    if fault.count:
        note(f"FAIL, {fault.count} faults")
        return 1
    note("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
