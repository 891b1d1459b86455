#!/usr/bin/env python3
"""Clock plan of a final netlist: the trunk's cells, the cells to every register and the single-load buffers."""

import argparse
import fnmatch
from collections import Counter

from netlist import CheckError, is_buffer, is_clock_gate, is_flop, main, read_netlist


# CLOCK NETWORK
def clock_network(netlist):
    """Driver of every net ({net: (instance, input net)}) and the loads of every net."""
    drivers, loads = {}, {}
    for instance in netlist.instances:
        if is_buffer(instance.cell):
            output, inputs = instance.pins.get("Y"), [instance.pins.get("A")]
        elif is_clock_gate(instance.cell):
            output, inputs = instance.pins.get("GCLK"), [instance.pins.get("CLK")]
        else:
            output, inputs = None, [instance.pins.get("CLK"), instance.pins.get("clk")]
        if output:
            drivers[output] = (instance, inputs[0])
        for pin, net in instance.pins.items():
            if net and pin not in ("Y", "GCLK", "Q", "QN", "IQ", "IQN"):
                loads.setdefault(net, []).append((instance, pin))
    for target, source in netlist.assigns.items():
        drivers.setdefault(target, (None, source))
    return drivers, loads


def path_to_port(net, drivers, ports):
    """The port above a clock net and the cells from it down to the net's driver, port side first."""
    cells, seen = [], set()
    while net not in ports:
        if net in seen or net not in drivers:
            raise CheckError(f"clock net {net} is driven by no buffer, gate or port")
        seen.add(net)
        instance, net = drivers[net]
        if instance is not None:
            cells.append(instance)
    return net, cells[::-1]


def matches(cells, pattern):
    """Cell names against a planned path; an element ending in '*' takes any number of cells."""
    if not pattern:
        return not cells
    head, rest = pattern[0], pattern[1:]
    if head.endswith("*"):
        if matches(cells, rest):
            return True
        return bool(cells) and fnmatch.fnmatchcase(cells[0].name, head) and matches(cells[1:], pattern)
    return bool(cells) and fnmatch.fnmatchcase(cells[0].name, head) and matches(cells[1:], rest)


# CHECKS
def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--port", default="clk", help="clock port of the trunk")
    parser.add_argument("--path", action="append", required=True,
                        help="planned cells from the port to a kind of tap, names or globs; "
                             "an element ending in '*' stands for any number of such cells")
    parser.add_argument("--max-cells", type=int, required=True, help="most cells from the port to a register")
    parser.add_argument("--delay", action="append", default=[],
                        help="cells that drive one load by the plan, names or globs")
    parser.add_argument("--max-single", type=int, required=True,
                        help="most other clock buffers that drive one load")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    drivers, loads = clock_network(netlist)
    if args.port not in netlist.ports:
        raise CheckError(f"{args.netlist} has no port {args.port}")
    plans = [path.split() for path in args.path]
    passed = True

    # Taps: the outputs of the last cell of each planned path
    taps = {}
    for plan in plans:
        for instance in netlist.instances:
            if fnmatch.fnmatchcase(instance.name, plan[-1]):
                output = instance.pins.get("Y") or instance.pins.get("GCLK")
                port, cells = path_to_port(output, drivers, netlist.ports)
                if port != args.port or not matches(cells, plan):
                    print(f"FAIL: tap {instance.name} has {' '.join(cell.name for cell in cells)} above it, "
                          f"and the plan {' '.join(plan)}")
                    passed = False
                taps[output] = instance.name
    if not taps:
        raise CheckError(f"{args.netlist}: no cell matches the last element of a planned path")
    print(f"taps {len(taps)}: {', '.join(sorted(taps.values()))}")

    # Registers of the port's clock: cells from the port and the tap above
    depths = Counter()
    untapped = []
    clock_cells = set()
    registers = 0
    for flop in (instance for instance in netlist.instances if is_flop(instance.cell)):
        net = flop.pins.get("CLK")
        if net is None:
            raise CheckError(f"flop {flop.name} has no CLK pin")
        port, cells = path_to_port(net, drivers, netlist.ports)
        if port != args.port:
            continue
        registers += 1
        depths[len(cells)] += 1
        clock_cells.update(cell.name for cell in cells)
        outputs = [cell.pins.get("Y") or cell.pins.get("GCLK") for cell in cells]
        if not any(output in taps for output in outputs):
            untapped.append(flop.name)
    if registers == 0:
        raise CheckError(f"{args.netlist}: no flop is clocked from the port {args.port}")
    print(f"registers on {args.port}: {registers}")
    for depth in sorted(depths):
        print(f"  {depth} cells from the port: {depths[depth]}")
    if untapped:
        print(f"FAIL: {len(untapped)} registers behind no tap, such as {untapped[0]}")
        passed = False
    deepest = max(depths)
    if deepest > args.max_cells:
        print(f"FAIL: {depths[deepest]} registers {deepest} cells from the port, and the plan allows {args.max_cells}")
        passed = False

    # Clock buffers that drive one pin
    by_name = {instance.name: instance for instance in netlist.instances}
    planned, unplanned = [], []
    for name in sorted(clock_cells):
        instance = by_name[name]
        if not is_buffer(instance.cell):
            continue
        if len(loads.get(instance.pins.get("Y"), [])) != 1:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.delay):
            planned.append(name)
        else:
            unplanned.append(name)
    buffers = sum(1 for name in clock_cells if is_buffer(by_name[name].cell))
    print(f"clock buffers {buffers}; driving one load: {len(planned)} planned delays, {len(unplanned)} others "
          f"(at most {args.max_single})")
    for name in unplanned[:10]:
        print(f"  one load: {name} ({by_name[name].cell})")
    if len(unplanned) > args.max_single:
        print("FAIL: too many clock buffers drive one load")
        passed = False

    print("PASS" if passed else "FAIL: the clock tree breaks the plan")
    return passed


if __name__ == "__main__":
    main(run)
