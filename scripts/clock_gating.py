#!/usr/bin/env python3
"""Share of flip-flops whose clock comes through a clock gate."""

import argparse

from netlist import is_buffer, is_clock_gate, is_flop, main, read_netlist


def gated_share(netlist):
    drivers = {}
    for instance in netlist.instances:
        if is_buffer(instance.cell) and "Y" in instance.pins:
            drivers[instance.pins["Y"]] = ("buffer", instance.pins.get("A"))
        elif is_clock_gate(instance.cell) and "GCLK" in instance.pins:
            drivers[instance.pins["GCLK"]] = ("gate", None)
    for target, source in netlist.assigns.items():
        drivers.setdefault(target, ("buffer", source))

    flops = [instance for instance in netlist.instances if is_flop(instance.cell)]
    gated, free = 0, []
    for flop in flops:
        net, seen = flop.pins.get("CLK"), set()
        while net in drivers and drivers[net][0] == "buffer" and net not in seen:
            seen.add(net)
            net = drivers[net][1]
        if net in drivers and drivers[net][0] == "gate":
            gated += 1
        else:
            free.append(flop.name)
    return len(flops), gated, free


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-percent", type=float, default=90.0)
    args = parser.parse_args()

    flops, gated, free = gated_share(read_netlist(args.netlist))
    if not flops:
        print(f"FAIL: {args.netlist} has no flip-flops")
        return False
    percent = 100.0 * gated / flops
    print(f"flops {flops}, behind clock gates {gated} ({percent:.1f}%), least allowed {args.min_percent:g}%")
    for name in free[:10]:
        print(f"  ungated: {name}")
    passed = percent >= args.min_percent
    print("PASS" if passed else "FAIL: too few flops behind clock gates")
    return passed


if __name__ == "__main__":
    main(run)
