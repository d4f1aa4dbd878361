# Flat gate-level netlist reader

import re
from collections import defaultdict
from pathlib import Path

PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
MODEL = re.compile(r"^\s*(?:primitive|module)\s+(\w+).*?^\s*end(?:module|primitive)\b", re.M | re.S)
MODEL_OUTPUT = re.compile(r"\boutput\b(.*?)(?=;|\)\s*;|\binput\b|\binout\b|\boutput\b)", re.S)
KEYWORDS = {"logic", "reg", "wire", "signed", "unsigned"}


def plain(name):
    """Return a name without Verilog's escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def cell_outputs(model_files):
    """Return the output pin names of every module in the model files."""
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in MODEL.finditer(text):
            pins = set()
            for declaration in MODEL_OUTPUT.findall(match.group(0)):
                declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.findall(r"[A-Za-z_]\w*", declaration) if word not in KEYWORDS)
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    """One flat module: ports, instances, and each net's driver and loads."""

    def __init__(self, path, outputs):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, msb, lsb, names in PORT_DECL.findall(body):
            for name in names.split(","):
                name = plain(name)
                if msb:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown_cells = set()
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            cell_pins = outputs.get(cell)
            if cell_pins is None:
                self.unknown_cells.add(cell)
                cell_pins = set()
            for pin, net in CONNECTION.findall(connections):
                if not net:
                    continue
                net = plain(net)
                pins[pin] = net
                if pin in cell_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))

    def replace(self, text, instance, pin, net):
        """Return netlist text with one pin of one instance moved to another net."""
        escaped = re.escape(instance)
        pattern = re.compile(r"(^\s*\w+\s+\\?" + escaped + r"\s*\([^;]*?\.)" + pin + r"\((\\\S+\s|[^()\s]+)\s*\)",
                             re.M)
        result, count = pattern.subn(lambda match: match.group(1) + f"{pin}({net})", text, count=1)
        if count != 1:
            raise ValueError(f"pin {pin} of {instance} not found")
        return result
