#!/usr/bin/env python3
"""Share of standard cells in each threshold flavour, with a ceiling on SLVT."""

import argparse
import collections

from netlist import flavour, is_physical, is_standard_cell, main, read_netlist


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-percent", type=float, default=25.0)
    args = parser.parse_args()

    cells = [instance.cell for instance in read_netlist(args.netlist).instances]
    counts = collections.Counter(flavour(cell) for cell in cells if is_standard_cell(cell) and not is_physical(cell))
    total = sum(counts.values())
    if not total:
        print(f"FAIL: {args.netlist} has no standard cells")
        return False
    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        if counts[name]:
            print(f"{name:5} {counts[name]:7} {100.0 * counts[name] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total}, SLVT {share:.1f}%, most allowed {args.max_slvt_percent:g}%")
    passed = share <= args.max_slvt_percent
    print("PASS" if passed else "FAIL: too many SLVT cells")
    return passed


if __name__ == "__main__":
    main(run)
