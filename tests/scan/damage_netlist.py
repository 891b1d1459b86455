#!/usr/bin/env python3
"""Writes a copy of a scan netlist with two chains' outputs swapped and one chain cut, which the scan flush must fail."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import read_chains  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import CheckError  # noqa: E402


def swap_outputs(text, first, second):
    pattern = r"(assign scan_out\[{}\] = )([^;]+);"
    found = [re.search(pattern.format(index), text) for index in (first, second)]
    if not all(found):
        raise CheckError(f"no plain assignment of scan_out[{first}] and scan_out[{second}]")
    text = re.sub(pattern.format(first), lambda match: match[1] + "@@second@@;", text, count=1)
    text = re.sub(pattern.format(second), lambda match: match[1] + found[0][2] + ";", text, count=1)
    return text.replace("@@second@@", found[1][2], 1)


def cut(text, flop):
    # The flop's scan input is tied low, as if its wire were open.
    pattern = re.compile(rf"(\s\\?{re.escape(flop)}\s+\([^;]*?\.SI\()([^()]+)(\))", re.S)
    text, count = pattern.subn(lambda match: match[1] + "1'b0" + match[3], text, count=1)
    if count != 1:
        raise CheckError(f"no scan input of {flop} in the netlist")
    return text


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap", type=int, nargs=2, default=[3, 4], metavar="CHAIN")
    parser.add_argument("--cut", type=int, default=7, metavar="CHAIN", help="chain cut at its middle flop")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flop = chains[args.cut].flops[chains[args.cut].length // 2]
    text = Path(args.netlist).read_text()
    text = swap_outputs(text, *args.swap)
    text = cut(text, flop)
    Path(args.output).write_text(text)
    print(f"scan_out[{args.swap[0]}] and scan_out[{args.swap[1]}] swapped; chain {args.cut} cut at {flop}")


if __name__ == "__main__":
    try:
        run()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
