#!/usr/bin/env python3
"""Interchange check of a revision's abstract and timing models against the base's"""

import argparse
import collections
import os
import re
import sys
import time
from decimal import Decimal


def note(text):
    print(f"interchange: {text}", flush=True)


class Faults:
    def __init__(self, limit):
        self.count = 0
        self.limit = limit
        self.by_topic = collections.Counter()

    def __call__(self, topic, text):
        # Report the first few of each topic in full, and count the rest.
        self.count += 1
        self.by_topic[topic] += 1
        if self.by_topic[topic] <= self.limit:
            print(f"interchange: FAULT {text}", flush=True)

    def summary(self):
        for topic, count in sorted(self.by_topic.items()):
            if count > self.limit:
                print(f"interchange: FAULT {topic}: {count - self.limit} more not shown", flush=True)


def number(word):
    # numbers compare by value, so that 224.37 and 224.370 are equal
    try:
        return format(Decimal(word).normalize(), "f")
    except ArithmeticError:
        return word


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.ports = []


BLOCK_WORDS = ("MACRO", "PIN", "END", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA")


def lef_statements(path):
    """Statements of a LEF file as lists of words. A block's opening or END line has no semicolon."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    pending = []
    for line in lines:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and ";" not in words and words[0] in BLOCK_WORDS:
            yield words
            continue
        for word in words:
            if word == ";":
                yield pending
                pending = []
            else:
                pending.append(word)
    if pending:
        raise ValueError(f"{path}: unfinished statement {' '.join(pending[:6])}")


def geometry(statement, layer):
    # one shape on the current layer, its numbers normalized
    return (layer, statement[0], tuple(number(word) for word in statement[1:]))


def read_lef(path):
    macros = {}
    statements = lef_statements(path)
    for statement in statements:
        if statement[0] != "MACRO":
            continue
        macro = Macro(statement[1])
        macros[macro.name] = macro
        for inner in statements:
            if inner == ["END", macro.name]:
                break
            if inner[0] == "PIN":
                pin = Pin(inner[1])
                macro.pins[pin.name] = pin
                for item in statements:
                    if item == ["END", pin.name]:
                        break
                    if item == ["PORT"]:
                        shapes = []
                        layer = None
                        for shape in statements:
                            if shape[0] == "END":
                                break
                            if shape[0] == "LAYER":
                                layer = " ".join(shape[1:])
                            else:
                                shapes.append(geometry(shape, layer))
                        pin.ports.append(tuple(sorted(shapes)))
                    else:
                        pin.statements[item[0]] = " ".join(number(word) for word in item[1:])
            elif inner == ["OBS"]:
                layer = None
                for shape in statements:
                    if shape[0] == "END":
                        break
                    if shape[0] == "LAYER":
                        layer = " ".join(shape[1:])
                    else:
                        macro.obstructions.append(geometry(shape, layer))
                macro.obstructions.sort()
            else:
                macro.statements[inner[0]] = " ".join(number(word) for word in inner[1:])
    return macros


def compare_lef(base_path, revision_path, fault):
    base_macros = read_lef(base_path)
    revision_macros = read_lef(revision_path)
    note(f"abstracts read: macros {sorted(base_macros)} and {sorted(revision_macros)}")
    if sorted(base_macros) != sorted(revision_macros):
        fault("lef macro", f"abstract macros differ: base {sorted(base_macros)}, revision {sorted(revision_macros)}")
    for name in sorted(set(base_macros) & set(revision_macros)):
        base = base_macros[name]
        revision = revision_macros[name]

        # outline, class, site, foreign cell, origin, symmetry
        for key in sorted(set(base.statements) | set(revision.statements)):
            old = base.statements.get(key, "absent")
            new = revision.statements.get(key, "absent")
            if old != new:
                fault("lef macro", f"abstract {name}: {key} {old} -> {new}")
        note(f"abstract {name}: " + ", ".join(f"{key} {base.statements[key]}" for key in sorted(base.statements)))

        # pins: name, direction, use and every shape on its layer; supply pins alike
        for pin in sorted(set(base.pins) - set(revision.pins)):
            fault("lef pin", f"abstract {name}: pin {pin} is missing from the revision")
        for pin in sorted(set(revision.pins) - set(base.pins)):
            fault("lef pin", f"abstract {name}: pin {pin} is new in the revision")
        supply = 0
        for pin in sorted(set(base.pins) & set(revision.pins)):
            old = base.pins[pin]
            new = revision.pins[pin]
            if old.statements.get("USE") in ("POWER", "GROUND"):
                supply += 1
            for key in sorted(set(old.statements) | set(new.statements)):
                before = old.statements.get(key, "absent")
                after = new.statements.get(key, "absent")
                if before != after:
                    fault("lef pin", f"abstract {name}: pin {pin} {key} {before} -> {after}")
            old_layers = sorted({shape[0] for port in old.ports for shape in port})
            new_layers = sorted({shape[0] for port in new.ports for shape in port})
            if old_layers != new_layers:
                fault("lef pin", f"abstract {name}: pin {pin} layers {' '.join(old_layers)} -> {' '.join(new_layers)}")
            elif sorted(old.ports) != sorted(new.ports):
                fault("lef pin", f"abstract {name}: pin {pin} shapes differ on {' '.join(old_layers)}")
        count = len(set(base.pins) & set(revision.pins))
        note(f"abstract {name}: {count} pins in both, {supply} of them supply pins, compared by direction, use, layers and shapes")

        # blockages, which decide what the top may route over the block
        if base.obstructions != revision.obstructions:
            old_layers = sorted({shape[0] for shape in base.obstructions})
            new_layers = sorted({shape[0] for shape in revision.obstructions})
            fault("lef blockage", f"abstract {name}: blockages differ, on {' '.join(old_layers)} -> {' '.join(new_layers)}")
        note(f"abstract {name}: {len(base.obstructions)} blockage shapes in the base, {len(revision.obstructions)} in the revision")


# Liberty

class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = []
        self.groups = []

    def first(self, key, default=None):
        for attribute, value in self.attributes:
            if attribute == key:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\":
            yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """The library group: groups, simple attributes (key, value) and complex ones (key, (values))."""
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0
    stack = []
    root = None
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            group = stack.pop()
            if not stack:
                root = group
                break
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            # simple attribute, up to the semicolon or the line's next statement
            value = unquote(tokens[position + 2])
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            stack[-1].attributes.append((token, value))
        elif following == "(":
            end = tokens.index(")", position + 2)
            values = tuple(unquote(word) for word in tokens[position + 2:end] if word != ",")
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, values[0] if values else "")
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                if stack:
                    stack[-1].attributes.append((token, values))
        else:
            raise ValueError(f"{path}: unexpected {token!r} after {' '.join(tokens[max(0, position - 6):position])}")
    if root is None or root.kind != "library":
        raise ValueError(f"{path}: no complete library group")
    return root


# library attributes that are the corner's conditions and units, compared whole
LIBRARY_KEYS = ("delay_model", "time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit",
                "leakage_power_unit", "capacitive_load_unit", "nom_process", "nom_temperature", "nom_voltage",
                "voltage_map", "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library")

# timing-group attributes that name the arc, as opposed to its tables
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")


def arcs(pin):
    found = collections.Counter()
    for timing in pin.children("timing"):
        found[tuple(f"{key}={timing.first(key, '-')}" for key in ARC_KEYS)] += 1
    return found


def pin_view(pin, bus):
    return {
        "direction": pin.first("direction", bus.first("direction") if bus else None),
        "clock": pin.first("clock", "false"),
        "bus": bus.name if bus else "-",
        "bus_type": bus.first("bus_type") if bus else "-",
    }


def liberty_model(path, design):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name == design]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {design}")
    cell = cells[0]
    model = {
        "library": library.name,
        "conditions": {key: [value for attribute, value in library.attributes if attribute == key] for key in LIBRARY_KEYS},
        "types": {group.name: {key: value for key, value in group.attributes} for group in library.children("type")},
        "cell": {key: value for key, value in cell.attributes if key != "area"},
        "area": cell.first("area"),
        "pg_pins": {group.name: {key: value for key, value in group.attributes} for group in cell.children("pg_pin")},
        "pins": {},
        "arcs": {},
    }
    for pin in cell.children("pin"):
        model["pins"][pin.name] = pin_view(pin, None)
        model["arcs"][pin.name] = arcs(pin)
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            model["pins"][pin.name] = pin_view(pin, bus)
            model["arcs"][pin.name] = arcs(pin)
    return model


def show_arc(arc):
    return " ".join(part for part in arc if not part.endswith("=-"))


def compare_liberty(corner, base_path, revision_path, design, fault):
    start = time.time()
    base = liberty_model(base_path, design)
    revision = liberty_model(revision_path, design)
    note(f"timing models {corner} read in {time.time() - start:.0f} s: {len(base['pins'])} and {len(revision['pins'])} pins")
    topic = f"liberty {corner}"

    if base["library"] != revision["library"]:
        fault(topic, f"timing model {corner}: library {base['library']} -> {revision['library']}")
    for key in LIBRARY_KEYS:
        if base["conditions"][key] != revision["conditions"][key]:
            fault(topic, f"timing model {corner}: library {key} {base['conditions'][key]} -> {revision['conditions'][key]}")
    for key in sorted(set(base["cell"]) | set(revision["cell"])):
        if base["cell"].get(key) != revision["cell"].get(key):
            fault(topic, f"timing model {corner}: cell {key} {base['cell'].get(key)} -> {revision['cell'].get(key)}")
    if base["pg_pins"] != revision["pg_pins"]:
        fault(topic, f"timing model {corner}: supply pins {base['pg_pins']} -> {revision['pg_pins']}")

    # bus types: width and bit order
    for name in sorted(set(base["types"]) | set(revision["types"])):
        old = base["types"].get(name)
        new = revision["types"].get(name)
        if old != new:
            def width(found):
                return "absent" if found is None else \
                    f"{found.get('bit_width')} bits {found.get('bit_from')} to {found.get('bit_to')}"
            fault(topic, f"timing model {corner}: bus type {name} {width(old)} -> {width(new)}")

    # pins: direction, clock, bus; arcs by related pin and kind
    for pin in sorted(set(base["pins"]) - set(revision["pins"])):
        fault(topic, f"timing model {corner}: pin {pin} is missing from the revision")
    for pin in sorted(set(revision["pins"]) - set(base["pins"])):
        fault(topic, f"timing model {corner}: pin {pin} is new in the revision")
    arc_count = 0
    for pin in sorted(set(base["pins"]) & set(revision["pins"])):
        old = base["pins"][pin]
        new = revision["pins"][pin]
        for key in old:
            if old[key] != new[key]:
                fault(topic, f"timing model {corner}: pin {pin} {key} {old[key]} -> {new[key]}")
        old_arcs = base["arcs"][pin]
        new_arcs = revision["arcs"][pin]
        arc_count += sum(old_arcs.values())
        if old_arcs != new_arcs:
            lost = sorted((old_arcs - new_arcs).elements())
            added = sorted((new_arcs - old_arcs).elements())
            parts = []
            if lost:
                parts.append("lost " + ", ".join(show_arc(arc) for arc in lost))
            if added:
                parts.append("gained " + ", ".join(show_arc(arc) for arc in added))
            fault(topic, f"timing model {corner}: pin {pin} arcs differ: {'; '.join(parts)}")
    related = collections.Counter()
    for arcs_of_pin in base["arcs"].values():
        for arc, count in arcs_of_pin.items():
            related[arc[0].split("=")[1].replace("-", "none")] += count
    note(f"timing model {corner}: {len(base['types'])} bus types, {len(base['pins'])} pins and {arc_count} arcs compared, "
         f"arcs by related pin: {', '.join(f'{key} {count}' for key, count in related.most_common())}")
    note(f"timing model {corner}: area {base['area']} -> {revision['area']} (a number, not compared)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="folder of the base's views")
    parser.add_argument("revision", help="folder of the revision's views")
    parser.add_argument("--design", default="rls_initiator")
    parser.add_argument("--corners", default="slow fast typ")
    parser.add_argument("--shown", type=int, default=5, help="faults shown in full for each topic")
    options = parser.parse_args()
    design = options.design
    fault = Faults(options.shown)
    note(f"base {os.path.abspath(options.base)}, revision {os.path.abspath(options.revision)}")
    note("compared: abstract outline, class, site, foreign cell, origin, symmetry, pins, supply pins and blockages; "
         "timing models' library conditions and units, bus types, pins, directions, clocks and arcs by related pin. "
         "Numbers inside the timing tables, pin capacitances, transition limits and the model's area may differ")

    # every file must be there and read; a view that does not read is a fault
    files = [f"{design}.lef"] + [f"{design}_{corner}.lib" for corner in options.corners.split()]
    for folder in (options.base, options.revision):
        for name in files:
            if not os.path.isfile(os.path.join(folder, name)):
                fault("missing", f"no view {os.path.join(folder, name)}")
    if fault.count:
        note(f"FAIL, {fault.count} faults")
        return 1

    try:
        compare_lef(os.path.join(options.base, files[0]), os.path.join(options.revision, files[0]), fault)
    except ValueError as error:
        fault("read", f"abstract does not read: {error}")
    for corner in options.corners.split():
        name = f"{design}_{corner}.lib"
        try:
            compare_liberty(corner, os.path.join(options.base, name), os.path.join(options.revision, name), design, fault)
        except ValueError as error:
            fault("read", f"timing model {corner} does not read: {error}")

    fault.summary()
    if fault.count:
        note(f"FAIL, {fault.count} faults")
        return 1
    note("PASS: the revision's abstract and timing models replace the base's with nothing else changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
