#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, from three sign-off reports."""
import argparse
import json
import sys

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.55


# The targets are on standard-cell power, so the SRAMs' share (their Liberty
# power and the fixed 4 mW an active macro that the limits add) is taken out.
def power_mw(path):
    with open(path) as report:
        figures = json.load(report)["figures"]
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if name not in figures:
            raise KeyError(f"{path} has no {name} figure")
    return float(figures["power_mw"]) - float(figures["macro_power_mw"]) - float(figures["pad_power_mw"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--partial", required=True)
    parser.add_argument("--idle", required=True)
    args = parser.parse_args()

    try:
        full = power_mw(args.full)
        partial = power_mw(args.partial)
        idle = power_mw(args.idle)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if full <= 0.0:
        print(f"FAIL full-load power is {full} mW")
        return 1

    idle_ratio = idle / full
    partial_ratio = partial / full
    print(f"standard-cell power: full {full:.3f} mW, partial {partial:.3f} mW, idle {idle:.3f} mW")
    print(f"idle / full {idle_ratio:.3f} (at most {IDLE_LIMIT})")
    print(f"partial / full {partial_ratio:.3f} (at most {PARTIAL_LIMIT})")
    if idle_ratio > IDLE_LIMIT or partial_ratio > PARTIAL_LIMIT:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
