#!/usr/bin/env python3
# Floorplan of a DEF against the base's

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: compare_floorplan.py BASE.def REVISION.def 'MACRO_MASTER ...' 'TAP_MASTER ...'")
base_path, revision_path = sys.argv[1:3]
macro_masters, tap_masters = set(sys.argv[3].split()), set(sys.argv[4].split())


def entries(lines):
    # join each "- NAME ... ;" entry of a section onto one line
    entry = []
    for line in lines:
        if line.lstrip().startswith("- "):
            entry = []
        entry.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(entry)
            entry = []


def floorplan(path):
    parts = {"outline": [], "rows": [], "tracks": [], "macros": [], "taps": [], "pins": [],
             "blockages": [], "supply": []}
    section = None
    body = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                start = re.match(r"^([A-Z]+) \d+ ;", line)
                if start:
                    section = start.group(1)
                    body = []
                elif line.startswith("DIEAREA"):
                    parts["outline"].append(line.strip())
                elif line.startswith("ROW "):
                    parts["rows"].append(line.strip())
                elif line.startswith("TRACKS "):
                    parts["tracks"].append(line.strip())
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS":
                    for text in entries(body):
                        if text.split()[2] in macro_masters:
                            parts["macros"].append(text)
                        elif text.split()[2] in tap_masters:
                            parts["taps"].append(text)
                elif section == "PINS":
                    # ignore the pins' status, which the revision fixes
                    parts["pins"] = [text.replace("+ PLACED", "+ FIXED") for text in entries(body)]
                elif section == "BLOCKAGES":
                    parts["blockages"] = list(entries(body))
                elif section == "SPECIALNETS":
                    parts["supply"] = [text for text in entries(body)
                                       if "+ USE POWER" in text or "+ USE GROUND" in text]
                section = None
                continue
            if section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                body.append(line)
    return parts


base = floorplan(base_path)
revision = floorplan(revision_path)
failures = 0
for part in base:
    ours, theirs = revision[part], base[part]
    if not theirs:
        print(f"FAIL {part}: none in the base's {base_path}")
        failures += 1
    elif ours == theirs:
        print(f"PASS {part}: {len(ours)} entries as in the base")
    else:
        failures += 1
        print(f"FAIL {part}: {len(ours)} entries against the base's {len(theirs)}")
        extra = sorted(set(ours) - set(theirs))
        missing = sorted(set(theirs) - set(ours))
        for text in missing[:5]:
            print(f"  base only: {text[:200]}")
        for text in extra[:5]:
            print(f"  revision only: {text[:200]}")
        if not extra and not missing:
            print("  the same entries in another order")

if failures:
    print(f"compare_floorplan: {failures} parts differ from the base")
    sys.exit(1)
print(f"compare_floorplan: {revision_path} has the base's floorplan")
