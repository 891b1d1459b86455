#!/usr/bin/env python3
"""Counts the cells of a netlist or DEF by kind, and what the inverters of a netlist sit between."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CheckError, read_netlist, read_text  # noqa: E402

# Kinds in the order of the table; the first pattern that matches names the kind
KINDS = [
    ("physical", r"(TAPCELL|FILLER|DECAP)\w*_ASAP7"),
    ("sram", r"fakeram_"),
    ("clock gate", r"ICG\w*_ASAP7"),
    ("flop", r"(DFF|SDF)\w*_ASAP7"),
    ("latch", r"(DHL|DLL)\w*_ASAP7"),
    ("delay cell", r"HB\d\w*_ASAP7"),
    ("inverter", r"(INV|CKINV)\w*_ASAP7"),
    ("buffer", r"BUF\w*_ASAP7"),
    ("tie", r"TIE\w*_ASAP7"),
    ("logic", r"\w+_ASAP7_75t_(R|L|SL)$"),
]

# Names that the flow gives the cells that it adds
ROLES = [
    ("clock tree", r"^(clkbuf_|clkload|sram_clock_buffer_)"),
    ("hold", r"^(hold\d|port_hold)"),
    ("repair", r"^(rebuffer|split|wire|load_slew|max_cap|max_length|remap|gate_clone)"),
    ("port", r"^(input\d|output\d|port_buffer|scan_out_buffer)"),
]


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind
    raise CheckError(f"{cell}: a cell of no known kind")


def role_of(name):
    leaf = name.split(".")[-1].lstrip("\\")
    for role, pattern in ROLES:
        if re.match(pattern, leaf):
            return role
    return "netlist"


def cells_of(path):
    """Instance name and cell of every instance in a Verilog netlist or a DEF."""
    if path.suffix == ".def":
        text = read_text(path)
        match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no COMPONENTS section")
        cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match[2], re.M)
        if len(cells) != int(match[1]):
            raise CheckError(f"{path}: COMPONENTS says {match[1]}, and {len(cells)} were read")
        return cells
    return [(instance.name, instance.cell) for instance in read_netlist(path).instances]


def inverter_places(path):
    """What each inverter of a netlist takes its input from and drives."""
    netlist = read_netlist(path)
    drivers = {}
    loads = collections.defaultdict(list)
    for instance in netlist.instances:
        kind = "full adder" if instance.cell.startswith("FAx1") else kind_of(instance.cell)
        for pin, net in instance.pins.items():
            output = pin in ("Y", "QN", "Q", "GCLK", "CON", "SN") or pin.startswith("rd_out")
            (drivers.__setitem__(net, kind) if output else loads[net].append((kind, pin, instance.cell)))
    places = collections.Counter()
    for instance in netlist.instances:
        if kind_of(instance.cell) != "inverter":
            continue
        source = drivers.get(instance.pins.get("A"), "port")
        readers = set()
        for kind, pin, cell in loads.get(instance.pins.get("Y"), []):
            if kind == "flop":
                readers.add("flop " + ("data" if pin == "D" else pin))
            else:
                readers.add(kind)
        if not readers:
            readers.add("port")
        places[(source, " and ".join(sorted(readers)) if len(readers) < 3 else "three or more kinds")] += 1
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", type=Path, help="netlists (.v) or DEF files, one column each")
    parser.add_argument("--inverters", type=Path, help="netlist whose inverters are placed")
    args = parser.parse_args()
    try:
        columns = []
        for path in args.layouts:
            counts = collections.Counter()
            for name, cell in cells_of(path):
                kind = kind_of(cell)
                counts[kind] += 1
                if kind in ("buffer", "inverter", "delay cell"):
                    counts[f"  {role_of(name)}"] += 1
            columns.append(counts)
        rows = [kind for kind, _ in KINDS] + [f"  {role}" for role, _ in ROLES] + ["  netlist"]
        width = max(len(path.name) for path in args.layouts) + 2
        print("kind".ljust(24) + "".join(path.name.rjust(width) for path in args.layouts))
        for row in rows:
            print(row.ljust(24) + "".join(str(counts[row]).rjust(width) for counts in columns))
        print("without physical cells and SRAMs".ljust(24) + "".join(
            str(sum(counts[kind] for kind, _ in KINDS if kind not in ("physical", "sram"))).rjust(width)
            for counts in columns))
        print("(the indented rows split buffers, inverters and delay cells by the name the flow gave them)")
        if args.inverters:
            print(f"\ninverters of {args.inverters}, by what drives them and what they drive")
            for (source, readers), count in sorted(inverter_places(args.inverters).items(), key=lambda item: -item[1]):
                print(f"{count:8d}  {source} -> {readers}")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
