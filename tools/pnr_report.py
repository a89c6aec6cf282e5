#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pnr_report.py  Utilization and Fmax from nextpnr logs and reports
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

LOGIC_LINE = re.compile(r"^Info:\s+(Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs):"
                        r"\s+(\d+)/\s*(\d+)\s+(\d+)%$")
DEVICE_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
FMAX_LINE = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'(.+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: ([0-9.]+) ns$")
RXC_LINE = re.compile(r"^fix_rxc_route: (\d+) pips, ([0-9.]+) ns, path ([0-9a-f]+), \d+ wires searched$")
FATAL_WARNINGS = ("does not exist in design", "ignoring clock constraint", "unconstrained")

SUMMARY_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "DCCA"]


class ParseError(Exception):
    pass


def clock_name(name):
    name = name.replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def block_after(lines, header, start=0):
    for index in range(start, len(lines)):
        if lines[index].strip() == header:
            return index + 1
    raise ParseError(f"section '{header}' not found")


def read_logic(lines):
    index = block_after(lines, "Info: Logic utilisation before packing:")
    logic = {}
    while index < len(lines) and not lines[index].startswith("Info: Packing"):
        line = lines[index].rstrip()
        if line and line != "Info:":
            match = LOGIC_LINE.match(line)
            if not match:
                raise ParseError(f"unparsed line in logic utilisation: {line!r}")
            logic[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        index += 1
    for key in ("Total LUT4s", "Total DFFs"):
        if key not in logic:
            raise ParseError(f"logic utilisation has no '{key}' line")
    return logic


def read_device(lines):
    index = block_after(lines, "Info: Device utilisation:")
    device = {}
    while index < len(lines) and lines[index].strip() not in ("", "Info:"):
        match = DEVICE_LINE.match(lines[index].strip().replace("\t", " "))
        if not match:
            raise ParseError(f"unparsed line in device utilisation: {lines[index]!r}")
        device[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        index += 1
    for key in SUMMARY_CELLS:
        if key not in device:
            raise ParseError(f"device utilisation has no {key} line")
    return device


def read_timing(lines):
    start = block_after(lines, "Info: Routing complete.")
    fmax = {}
    delays = {}
    index = start
    while index < len(lines):
        line = lines[index].rstrip()
        if line.startswith(("Info: Max frequency", "ERROR: Max frequency")):
            while index < len(lines) and lines[index].strip() not in ("", "Info:"):
                match = FMAX_LINE.match(lines[index].rstrip())
                if not match:
                    raise ParseError(f"unparsed Fmax line: {lines[index]!r}")
                fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)),
                                                    match.group(3))
                index += 1
            continue
        if line.startswith("Info: Max delay"):
            while index < len(lines) and lines[index].strip() not in ("", "Info:"):
                match = DELAY_LINE.match(lines[index].rstrip())
                if not match:
                    raise ParseError(f"unparsed crossing line: {lines[index]!r}")
                delays[(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))
                index += 1
            continue
        index += 1
    if not fmax:
        raise ParseError("no Fmax lines after routing")
    return fmax, delays


def read_rxc(lines):
    found = []
    for line in lines:
        if line.startswith("fix_rxc_route: ") and " pips, " in line:
            match = RXC_LINE.match(line.rstrip())
            if not match:
                raise ParseError(f"unparsed RXC route line: {line!r}")
            found.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    if len(found) != 1:
        raise ParseError(f"expected one RXC route line, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("pack", "route"), required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report")
    parser.add_argument("--out")
    parser.add_argument("--ooc", action="store_true")
    parser.add_argument("--expect-clock", action="append", default=[])
    args = parser.parse_args()

    out = []
    try:
        lines = Path(args.log).read_text().splitlines()
        finished = any(line.strip() == "Info: Program finished normally." for line in lines)
        errors = [line for line in lines if line.startswith("ERROR:")]
        timing_errors = [line for line in errors if FMAX_LINE.match(line)]
        if not finished and len(errors) != len(timing_errors):
            raise ParseError(f"nextpnr stopped: {[line for line in errors if line not in timing_errors]}")
        if not finished and not timing_errors:
            raise ParseError("nextpnr did not finish")
        warnings = [line for line in lines if line.startswith("Warning:")]
        for line in warnings:
            if any(text in line for text in FATAL_WARNINGS):
                raise ParseError(f"constraint not applied: {line}")

        logic = read_logic(lines)
        device = read_device(lines)
        out.append("Utilization")
        out.append(f"  {'LUT4':<12}{logic['Total LUT4s'][0]:>8} / {logic['Total LUT4s'][1]:<8}")
        out.append(f"  {'DFF':<12}{logic['Total DFFs'][0]:>8} / {logic['Total DFFs'][1]:<8}")
        for key in SUMMARY_CELLS:
            out.append(f"  {key:<12}{device[key][0]:>8} / {device[key][1]:<8}")

        status = 0
        if args.stage == "route":
            fmax, delays = read_timing(lines)
            if args.report:
                report = json.loads(Path(args.report).read_text())
                for key in ("fmax", "utilization"):
                    if key not in report:
                        raise ParseError(f"report has no {key} section")
                reported = {clock_name(name) for name in report["fmax"]}
                if reported != set(fmax):
                    raise ParseError(f"log and report list different clocks: {sorted(reported ^ set(fmax))}")
            for clock in args.expect_clock:
                if clock not in fmax:
                    raise ParseError(f"no Fmax for clock {clock}")
            out.append("")
            out.append("Fmax (MHz)")
            out.append(f"  {'clock':<20}{'achieved':>10}{'target':>10}  result")
            for clock in sorted(fmax):
                achieved, target, result = fmax[clock]
                out.append(f"  {clock:<20}{achieved:>10.2f}{target:>10.2f}  {result}")
                if result != "PASS":
                    status = 2
            out.append("")
            out.append("Crossings, worst routed path (ns)")
            for (source, destination), delay in sorted(delays.items()):
                out.append(f"  {source:<28} -> {destination:<28}{delay:>8.2f}")
            if not args.ooc:
                pips, delay, digest = read_rxc(lines)
                out.append("")
                out.append(f"RXC route: {pips} pips, {delay:.3f} ns, path {digest}")
        out.append("")
        out.append(f"Warnings: {len(warnings)}")
        for line in sorted(set(warnings)):
            out.append(f"  {line}")
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"pnr_report: FAIL: {error}")
        return 1

    text = "\n".join(out) + "\n"
    if args.out:
        Path(args.out).write_text(f"# Generated by tools/pnr_report.py from {Path(args.log).name}\n\n" + text)
    print(text, end="")
    if status:
        print("pnr_report: timing not met on at least one clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
