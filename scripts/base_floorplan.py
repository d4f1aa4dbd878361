#!/usr/bin/env python3
# Floorplan of a final DEF

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: base_floorplan.py FINAL.def 'MACRO_MASTER ...' FLOORPLAN.def")
source, masters, target = sys.argv[1], set(sys.argv[2].split()), sys.argv[3]

# Keep these sections and leave those out. The supply nets' wiring and pins
# come from the database, and the cells, nets, regions and groups from the
# revision's own flow.
KEPT = {"VIAS", "BLOCKAGES"}
DROPPED = {"NONDEFAULTRULES", "REGIONS", "NETS", "SPECIALNETS", "GROUPS"}
SUPPLY_USES = ("+ USE POWER", "+ USE GROUND")

counts = {"ROW": 0, "TRACKS": 0, "macros": 0, "pins": 0, "blockages": 0, "vias": 0}
out = []
section = None
entry = []
with open(source) as lines:
    for line in lines:
        if section is None:
            start = re.match(r"^([A-Z]+) (\d+) ;", line)
            if start and start.group(1) in KEPT | DROPPED | {"COMPONENTS", "PINS"}:
                section = start.group(1)
                kept = []
                continue
            word = line.split(" ", 1)[0]
            if word in counts:
                counts[word] += 1
            out.append(line)
            continue

        if line.startswith("END " + section):
            if section in KEPT | {"COMPONENTS", "PINS"}:
                out.append(f"{section} {len(kept)} ;\n")
                out.extend("".join(item) for item in kept)
                out.append(line)
            section = None
            continue
        if section in DROPPED:
            continue

        # gather each entry, from "- NAME" to ";"
        if line.lstrip().startswith("- "):
            entry = []
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(entry)
        if section == "COMPONENTS":
            if text.split()[2] not in masters:
                continue
            if "+ FIXED" not in text:
                sys.exit(f"base_floorplan: macro {text.split()[1]} is not fixed in {source}")
            counts["macros"] += 1
        elif section == "PINS":
            if any(use in text for use in SUPPLY_USES):
                continue
            if "+ PLACED" not in text and "+ FIXED" not in text:
                sys.exit(f"base_floorplan: pin {text.split()[1]} is not placed in {source}")
            # fix the pin, so that no later stage moves it
            entry = [part.replace("+ PLACED", "+ FIXED") for part in entry]
            counts["pins"] += 1
        elif section == "BLOCKAGES":
            counts["blockages"] += 1
        elif section == "VIAS":
            counts["vias"] += 1
        kept.append(entry)

if section is not None:
    sys.exit(f"base_floorplan: {source} ends inside {section}")
if not out or not out[-1].startswith("END DESIGN"):
    sys.exit(f"base_floorplan: {source} has no END DESIGN")
if not all(counts[part] for part in ("ROW", "TRACKS", "macros", "pins", "blockages")):
    sys.exit(f"base_floorplan: {source} lacks part of the floorplan: {counts}")

open(target, "w").writelines(out)
print(f"base_floorplan: {target} takes from the base " + "{ROW} rows, {TRACKS} track patterns, "
      "{macros} macros, {pins} signal pins, {blockages} blockages and {vias} vias".format(**counts))
