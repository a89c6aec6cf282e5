#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_tables.py  Tables of a place and route record from its seed summaries
# -----------------------------------------------------------------------------

# Reads the seed summaries and I/O budgets that make pnr writes into a run
# folder and prints Markdown tables of Fmax, worst hold slack and the I/O
# results, one column per seed, for the record's README. A seed given on the
# command line whose summary is missing or has a section that cannot be read
# stops the script, so a table never shows a seed it did not read.

import argparse
import re
import sys
from pathlib import Path

FMAX_LINE = re.compile(r"^  (\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(PASS|FAIL)$")
HOLD_LINE = re.compile(r"^  (\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)"
                       r"\s+(-?[0-9.]+)\s+(PASS|FAIL)$")
IO_LINE = re.compile(r"^  (\S.*?)\s{2,}(\S+)\s+(PASS|FAIL)$")
HOLD_TITLE = re.compile(r"^Hold, worst routed slack (?:at the (least|largest) delays )?\(ns\), speed grade (\d)$")
REPAIR_LINE = re.compile(r"^  (\d+) arcs below the ([0-9.]+) ns margin at the least delays, (\d+) repaired, (\d+) missed$")


class RecordError(Exception):
    pass


def section(lines, header, name):
    for index, line in enumerate(lines):
        if line.startswith(header):
            body = []
            for line in lines[index + 1:]:
                if not line.strip() or not line.startswith("  "):
                    break
                body.append(line)
            if not body:
                raise RecordError(f"{name}: section '{header}' is empty")
            return body
    raise RecordError(f"{name}: section '{header}' not found")


def read_summary(path):
    if not path.is_file():
        raise RecordError(f"{path}: not found")
    lines = path.read_text().splitlines()
    fmax = {}
    for line in section(lines, "Fmax (MHz)", path)[1:]:
        match = FMAX_LINE.match(line)
        if not match:
            raise RecordError(f"{path}: unparsed Fmax line {line!r}")
        fmax[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    hold = {}
    grade = None
    basis = None
    for line in lines:
        match = HOLD_TITLE.match(line)
        if match:
            basis, grade = match.group(1) or "largest", match.group(2)
    if grade is None:
        raise RecordError(f"{path}: no hold section")
    for line in section(lines, "Hold, worst routed slack", path)[1:]:
        if line.startswith("      ") or line.startswith("  clock network skew") \
                or re.match(r"^  (edge|primary)_clock_skew ", line) \
                or line.startswith("  largest hold figure") or line.startswith("  nextpnr hold check"):
            continue
        match = HOLD_LINE.match(line)
        if not match:
            raise RecordError(f"{path}: unparsed hold line {line!r}")
        launch, capture = match.group(1), match.group(2)
        hold[(launch, capture)] = (float(match.group(8)), int(match.group(4)), match.group(9))
    if not fmax or not hold:
        raise RecordError(f"{path}: no Fmax or hold rows")

    # The repair section came in with the hold check at the least delays
    repair = None
    if basis == "least":
        body = section(lines, "Hold repair", path)
        match = REPAIR_LINE.match(body[0])
        if not match:
            raise RecordError(f"{path}: unparsed hold repair line {body[0]!r}")
        repair = (int(match.group(1)), int(match.group(3)), int(match.group(4)))
        listed = [line for line in body[1:] if line.startswith("  missed  ")]
        if len(listed) != repair[2]:
            raise RecordError(f"{path}: hold repair counts {repair[2]} misses, lists {len(listed)}")
    return grade, fmax, hold, basis, repair


def read_io(path):
    if not path.is_file():
        raise RecordError(f"{path}: not found")
    rows = {}
    for line in section(path.read_text().splitlines(), "Summary", path):
        match = IO_LINE.match(line)
        if not match:
            raise RecordError(f"{path}: unparsed summary line {line!r}")
        rows[match.group(1)] = (match.group(2), match.group(3))
    return rows


def table(header, rows):
    out = ["| " + " | ".join(header) + " |",
           "|---|" + "---:|" * (len(header) - 1)]
    out += ["| " + " | ".join(row) + " |" for row in rows]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="run folder under runs/")
    parser.add_argument("--seeds", default="1,2,3,4", help="seeds to read, comma separated")
    parser.add_argument("--suffix", default="", help="file name suffix, such as -speed7 for a re-timing")
    arguments = parser.parse_args()
    seeds = [int(seed) for seed in arguments.seeds.split(",")]

    try:
        summaries = {seed: read_summary(arguments.run / f"seed{seed}-summary{arguments.suffix}.txt")
                     for seed in seeds}
        budgets = {seed: read_io(arguments.run / f"seed{seed}-io{arguments.suffix}.txt") for seed in seeds}
    except RecordError as error:
        print(f"run_tables: FAIL: {error}", file=sys.stderr)
        return 1

    grades = {summary[0] for summary in summaries.values()}
    if len(grades) != 1:
        print(f"run_tables: FAIL: seeds of more than one speed grade: {sorted(grades)}", file=sys.stderr)
        return 1
    grade = grades.pop()
    bases = {summary[3] for summary in summaries.values()}
    if len(bases) != 1:
        print(f"run_tables: FAIL: hold of the seeds at different delays: {sorted(bases)}", file=sys.stderr)
        return 1
    basis = bases.pop()
    seed_names = [f"Seed {seed}" for seed in seeds]

    clocks = sorted({clock for summary in summaries.values() for clock in summary[1]})
    rows = []
    for clock in clocks:
        targets = {summaries[seed][1][clock][1] for seed in seeds if clock in summaries[seed][1]}
        cells = []
        for seed in seeds:
            entry = summaries[seed][1].get(clock)
            if entry is None:
                cells.append("missing")
            else:
                cells.append(f"{entry[0]:.2f}" + (" (fail)" if entry[2] == "FAIL" else ""))
        rows.append([clock, "/".join(f"{target:g}" for target in sorted(targets))] + cells)
    print(f"Fmax at speed grade {grade} (MHz)\n")
    print("\n".join(table(["Clock", "Target"] + seed_names, rows)))

    pairs = sorted({pair for summary in summaries.values() for pair in summary[2]})
    rows = []
    for pair in pairs:
        cells = []
        for seed in seeds:
            entry = summaries[seed][2].get(pair)
            if entry is None:
                cells.append("missing")
            else:
                cells.append(f"{entry[0]:.2f}" + (f" ({entry[1]} failing)" if entry[2] == "FAIL" else ""))
        name = pair[0] if pair[0] == pair[1] else f"{pair[0]} to {pair[1]}"
        rows.append([name] + cells)
    print(f"\nWorst hold slack at the {basis} delays with the clock network skew, speed grade {grade} (ns)\n")
    print("\n".join(table(["Clock"] + seed_names, rows)))

    if basis == "least":
        rows = []
        for index, name in enumerate(("Arcs below the margin", "Repaired", "Missed")):
            rows.append([name] + [str(summaries[seed][4][index]) for seed in seeds])
        print(f"\nHold repair at the least delays, speed grade {grade} (arcs)\n")
        print("\n".join(table(["Arcs"] + seed_names, rows)))

    checks = list(budgets[seeds[0]])
    rows = []
    for check in checks:
        cells = []
        for seed in seeds:
            value, result = budgets[seed].get(check, ("missing", "FAIL"))
            cells.append(value if result == "PASS" else f"{value} (fail)")
        rows.append([check] + cells)
    print(f"\nI/O budgets, speed grade {grade} (ns of margin)\n")
    print("\n".join(table(["Budget"] + seed_names, rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
