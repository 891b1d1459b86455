#!/usr/bin/env python3
"""Write the start view of the frozen pins and outline from a final DEF.

The view keeps the DEF's header, die area, rows, tracks, pins and the SRAM
macros among the components, and leaves out the other components, vias, nets
and special nets. The frozen check compares pins, pin order and outline, and
it reads the start view as a netlist, which needs at least one cell. The
result names the DEF that it was written from.

    python3 scripts/frozen_start.py FINAL.def --release 1.1 --commit SHA -o OUT.def

The script fails on a DEF without a die area, rows or pins.
"""

import argparse
import re
import sys

# Sections that the view leaves out, from their first line to their END line
DROPPED = ("VIAS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS",
           "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS")


# Component masters that the view keeps
KEPT_MASTERS = ("fakeram_256x128",)


def start_view(lines):
    """Return the kept lines and counts of die areas, rows, pins and macros."""
    kept = []
    counts = {"DIEAREA": 0, "ROW": 0, "PINS": 0, "MACROS": 0}
    skipping = None
    in_pins = False
    components = None
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if components is not None:
            if word == "END" and line.split()[1:2] == ["COMPONENTS"]:
                kept.append(f"COMPONENTS {len(components)} ;\n")
                kept.extend(components)
                kept.append(line)
                counts["MACROS"] = len(components)
                components = None
            elif word == "-" and len(line.split()) > 2 and line.split()[2] in KEPT_MASTERS:
                components.append(line)
            elif word == "-" or word == "+":
                pass
            continue
        if word == "COMPONENTS":
            components = []
            continue
        if skipping:
            if word == "END" and line.split()[1:2] == [skipping]:
                skipping = None
            continue
        if word in DROPPED:
            skipping = word
            continue
        if word == "DIEAREA":
            counts["DIEAREA"] += 1
        elif word == "ROW":
            counts["ROW"] += 1
        elif word == "PINS":
            in_pins = True
        elif word == "END" and line.split()[1:2] == ["PINS"]:
            in_pins = False
        elif in_pins and word == "-":
            counts["PINS"] += 1
        kept.append(line)
    if skipping or components is not None:
        raise ValueError(f"section {skipping or 'COMPONENTS'} has no END line")
    return kept, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    try:
        kept, counts = start_view(lines)
    except ValueError as error:
        sys.exit(f"frozen_start: {error}")
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        sys.exit(f"frozen_start: {args.def_file} has no {', '.join(missing)}")
    if not re.match(r"^[0-9a-f]{7,40}$", args.commit):
        sys.exit(f"frozen_start: {args.commit} is not a commit")

    header = [
        f"# Start view of the frozen pins and outline: release {args.release} (commit {args.commit}).\n",
        "# Written by scripts/frozen_start.py from that release's final DEF; do not edit.\n",
        f"# {counts['ROW']} rows, {counts['PINS']} pins and {counts['MACROS']} SRAM macros.\n",
    ]
    with open(args.output, "w") as handle:
        handle.writelines(header + kept)
    print(f"frozen_start: {args.output}: {counts['ROW']} rows, {counts['PINS']} pins, {counts['MACROS']} macros")


if __name__ == "__main__":
    main()
