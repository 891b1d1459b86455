#!/usr/bin/env python3
"""Utilization of the core: standard-cell area of the netlist plus macro area, over the core area."""

import argparse
import re

from netlist import CheckError, is_physical, is_standard_cell, main, read_lef_blocks, read_liberty_areas, read_netlist, read_text


def core_area(def_path):
    """Area in um2 of the box that holds every placement row of a DEF."""
    text = read_text(def_path)
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{def_path}: no UNITS DISTANCE MICRONS")
    scale = float(units[1])
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        boxes.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + int(count_y) * int(step_y)))
    if not boxes:
        raise CheckError(f"{def_path}: no placement rows")
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    # A row's own height is not in the DEF: take it from the distance between rows.
    rows = sorted({box[1] for box in boxes})
    pitch = min((upper - lower for lower, upper in zip(rows, rows[1:])), default=0)
    if not pitch:
        raise CheckError(f"{def_path}: the row height cannot be found from a single row")
    top = max(top, rows[-1] + pitch)
    return (right - left) * (top - bottom) / scale ** 2


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file; repeat for each")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    area = parser.add_mutually_exclusive_group(required=True)
    area.add_argument("--def", dest="def_path", help="floorplan whose rows give the core")
    area.add_argument("--core-area", type=float, help="core area in um2")
    parser.add_argument("--target-percent", type=float, default=54.0)
    parser.add_argument("--tolerance-percent", type=float, default=1.0)
    args = parser.parse_args()

    areas = read_liberty_areas(args.lib)
    blocks = read_lef_blocks(args.lef)
    cells = macros = 0.0
    missing = set()
    for instance in read_netlist(args.netlist).instances:
        if instance.cell in blocks:
            macros += blocks[instance.cell]
        elif is_standard_cell(instance.cell) and is_physical(instance.cell):
            continue
        elif instance.cell in areas:
            if is_standard_cell(instance.cell):
                cells += areas[instance.cell]
            else:
                macros += areas[instance.cell]
        else:
            missing.add(instance.cell)
    if missing:
        raise CheckError(f"no area for the cells {', '.join(sorted(missing)[:5])}")
    core = args.core_area if args.core_area else core_area(args.def_path)
    if core <= 0:
        raise CheckError(f"core area {core} um2")

    percent = 100.0 * (cells + macros) / core
    print(f"standard cells {cells:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
    print(f"utilization {percent:.1f}%, target {args.target_percent:g}% +- {args.tolerance_percent:g}")
    passed = abs(percent - args.target_percent) <= args.tolerance_percent
    print("PASS" if passed else "FAIL: utilization off its target")
    return passed


if __name__ == "__main__":
    main(run)
