#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import ocsi_model as om


def matrix_lines(label, rows):
    lines = [label]
    for row in rows:
        lines.append("  " + " ".join(f"{re:9d},{im:9d}" for re, im in row))
    return lines


def decomposition_lines(label, d):
    lines = [f"{label} shift {d.shift}"]
    lines += matrix_lines("A before the sweeps", d.a)
    for r in d.trace:
        angle = r.angle
        lines.append(f"sweep {r.sweep} round {r.round} pair {r.p} {r.q}: a {r.a} b {r.b} z {r.z}"
                     f" u {angle.u} r {angle.r} theta {angle.theta} rho {angle.rho}"
                     f" c {angle.c} sigma {angle.sigma} d_p {angle.d_p} d_q {angle.d_q}")
    lines += matrix_lines("A after the sweeps", d.final)
    lines += matrix_lines("V after the sweeps", d.v)
    lines.append(f"layer columns {d.columns}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print the intermediate values of one case occasion.")
    parser.add_argument("name")
    parser.add_argument("--occasion", type=int, default=0)
    args = parser.parse_args()

    cfg, make = gen_cases.runs()[args.name]
    grid = om.grid_table(cfg.layout)
    chosen = make()[args.occasion]
    framing_error = int(bool(chosen.flags & gen_cases.FLAG_FRAME_ERROR))
    occasion = om.run_occasion(cfg, grid, chosen.h, framing_error)
    selection = occasion.selection
    lines = [f"config {cfg}", f"wideband shift {occasion.wideband_shift}",
             f"beam power {occasion.powers}", f"strongest beam {selection.strongest}",
             f"group {selection.q1} {selection.q2} beams {selection.indices} grid {selection.beams}"
             f" i_1_2 {selection.i_1_2}"]
    lines += decomposition_lines("wideband", occasion.wideband_decomposition)
    for l, layer in enumerate(occasion.wideband_layers):
        lines.append(f"wideband layer {l}: column {layer.column} kept {layer.kept} i* {layer.strongest}"
                     f" k1 {layer.k1} 8-PSK {layer.eight_psk} QPSK {layer.qpsk}")
    for s, subband in enumerate(occasion.subbands):
        lines += decomposition_lines(f"subband {s}", subband.decomposition)
        lines.append(f"subband {s} overlaps {subband.overlaps} swap {subband.swap}")
        for l, layer in enumerate(subband.layers):
            lines.append(f"subband {s} layer {l}: q {layer.q} z {layer.z} phi {layer.phi}"
                         f" phase {layer.phase} k2 {layer.k2}")
    lines += [f"report beat {k}: {beat:016x}" for k, beat in enumerate(occasion.reports)]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
