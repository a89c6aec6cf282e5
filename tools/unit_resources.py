#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_resources.py  Resources per unit from a routed design
# -----------------------------------------------------------------------------

import argparse
import json
import sys

# Rows of the requirements' estimate, with the instance paths that make them up.
# The estimates are totals over every copy of a unit.
ROWS = [
    ("LVDS receiver, deskew, deframer, capture stamp", 3000, 8, 0,
     ["u_link_l.", "u_link_r."]),
    ("Reference generator and conjugate multiplier", 8000, 8, 16,
     [f"g_lane[{lane}].u_lane.u_ref_corr." for lane in range(4)]),
    ("1,024-point streaming transform", 16000, 40, 64,
     [f"g_lane[{lane}].u_lane.u_fft1024." for lane in range(4)]),
    ("Power, antenna combining, user windowing", 4400, 8, 8,
     [f"g_lane[{lane}].u_lane.u_power_combine." for lane in range(4)] + ["u_window_map."]),
    ("Per-user profile accumulator", 3000, 66, 0, ["u_profile_acc."]),
    ("Noise floor, peak interpolation, SINR", 4500, 6, 8, ["u_estimator."]),
    ("Timing-advance loop and command queue", 2500, 4, 4, ["u_ta_loop."]),
    ("Reports, register bus, gigabit MAC", 3500, 6, 0, ["u_host_if."]),
    ("PPS capture, holdover, slot counter", 1500, 0, 0, ["u_timebase."]),
    ("Symbol alignment (not in the estimate)", 0, 0, 0, ["u_symbol_align."]),
]
COUNTED = {"TRELLIS_COMB": 0, "TRELLIS_FF": 1, "DP16KD": 2, "MULT18X18D": 3}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="nextpnr --write output")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"unit_resources: expected one module in {args.routed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    totals = [[0, 0, 0, 0] for _ in ROWS]
    rest = [0, 0, 0, 0]
    whole = [0, 0, 0, 0]
    for name, cell in cells.items():
        column = COUNTED.get(cell["type"])
        if column is None:
            continue
        whole[column] += 1
        for index, row in enumerate(ROWS):
            if any(name.startswith(prefix) for prefix in row[4]):
                totals[index][column] += 1
                break
        else:
            rest[column] += 1
    if whole[0] == 0:
        sys.exit(f"unit_resources: no logic cells in {args.routed}")

    lines = ["| Unit | TRELLIS_COMB | LUT estimate | FF | DP16KD | Estimate | MULT18X18D | Estimate |",
             "|---|---:|---:|---:|---:|---:|---:|---:|"]
    for (title, luts, rams, mults, _), (comb, ffs, brams, multipliers) in zip(ROWS, totals):
        lines.append(f"| {title} | {comb:,} | {luts:,} | {ffs:,} | {brams} | {rams} | {multipliers} | {mults} |")
    lines.append(f"| Clocking, resets and cells without a unit path | {rest[0]:,} | | {rest[1]:,} | {rest[2]} | | {rest[3]} | |")
    lines.append(f"| Whole design | {whole[0]:,} | 46,400 | {whole[1]:,} | {whole[2]} | 146 | {whole[3]} | 100 |")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
