"""Read the block's GDS back as the chip's merge would take it."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="abstract whose outline the GDS must have")
    parser.add_argument("--netlist", required=True, help="netlist whose macros the GDS must place")
    parser.add_argument("--design", required=True)
    parser.add_argument("--empty", action="append", default=[],
                        help="cell that may have no layout of its own")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    failures = []

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {', '.join(tops)}")
    if tops != [args.design]:
        failures.append(f"the top cell must be {args.design} alone")
    lef = open(args.lef).read()
    size = re.search(rf"MACRO {args.design}\b.*?SIZE (\S+) BY (\S+) ;", lef, re.S)
    if not size:
        failures.append(f"{args.lef} gives no size for {args.design}")
    elif args.design in tops:
        box = layout.cell(args.design).dbbox()
        print(f"outline: GDS {box.width():.3f} x {box.height():.3f} um, "
              f"abstract {size.group(1)} x {size.group(2)} um, origin {box.left:.3f} {box.bottom:.3f}")
        if (box.left, box.bottom) != (0, 0) or (round(box.width(), 3), round(box.height(), 3)) != (
                float(size.group(1)), float(size.group(2))):
            failures.append("the GDS outline differs from the abstract's")

    # CELLS WITHOUT LAYOUT
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        verdict = "allowed" if name in args.empty else "not allowed"
        print(f"cell without layout: {name} ({verdict})")
        if name not in args.empty:
            failures.append(f"{name} has no layout")

    # MACRO PLACEMENTS
    netlist = open(args.netlist).read()
    if args.design in tops:
        top = layout.cell(args.design)
        for name in args.empty:
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
            wired = len(re.findall(rf"^\s*{re.escape(name)}\s", netlist, re.M))
            print(f"{name}: {placed} placements in the GDS, {wired} instances in the netlist")
            if placed != wired:
                failures.append(f"{name} is placed {placed} times and instantiated {wired} times")

    for failure in failures:
        print(f"GDS READ-BACK FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
