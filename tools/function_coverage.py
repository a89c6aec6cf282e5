#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# function_coverage.py  Registers, counters, reasons, flags and faults per case
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

READ, WRITE = 2, 1
CLOSE_REASONS = 5
REPORT_FLAGS = 8

# Fault modes of the specification and how a case file shows that it drives one
FAULT_MODES = [
    ("link clock stop, drop and rejoin",    lambda raw, kinds: bool(raw.get("stops"))),
    ("link still training at traffic start", lambda raw, kinds: bool(raw.get("absent"))),
    ("CRC-failed symbol half",              lambda raw, kinds: bool(raw.get("crc_errors"))),
    ("missing symbol",                      lambda raw, kinds: any(item[-1] == "skip" for item in raw.get("missing", []))),
    ("bad header",                          lambda raw, kinds: any(item[-1] == "bad_header" for item in raw.get("missing", []))),
    ("late header",                         lambda raw, kinds: any(item[-1] == "late" for item in raw.get("missing", []))
                                                               or bool(raw.get("late_halves"))),
    ("record past the trailer limit",       lambda raw, kinds: bool(raw.get("stretched"))),
    ("random-access symbol",                lambda raw, kinds: bool(raw.get("random_access"))),
    ("link FIFO overflow",                  lambda raw, kinds: bool(raw.get("fifo_overflow"))),
    ("PPS loss and holdover",               lambda raw, kinds: bool(raw.get("holdover"))),
    ("PPS return and grid step",            lambda raw, kinds: bool(raw.get("holdover", {}).get("return_slot"))),
    ("PPS glitch",                          lambda raw, kinds: bool(raw.get("glitches"))),
    ("table bank rewrite",                  lambda raw, kinds: bool(raw.get("rewrite"))),
    ("host release of a user",              lambda raw, kinds: "release" in kinds),
    ("timing command confirmed",            lambda raw, kinds: "confirm" in kinds),
    ("timing command cancelled",            lambda raw, kinds: "cancel" in kinds),
] + [
    (f"reset of {domain} alone", lambda raw, kinds, domain=domain: domain in reset_domains(raw))
    for domain in ("ctrl", "proc", "eth_tx", "eth_rx", "link_l", "link_r")
]


def reset_domains(raw):
    domains = {item[0] for item in raw.get("resets", [])}
    domains |= {item.get("domain") for item in raw.get("reset", [])}
    return domains


# ---- items of the interface ---------------------------------------------------

def table_rows(text, caption):
    """Rows of a simple reST table introduced by '.. table:: caption'."""
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if line.strip() == f".. table:: {caption}":
            break
    else:
        raise SystemExit(f"function_coverage: FAIL: no table '{caption}'")
    rules = 0
    rows = []
    for line in lines[number + 1:]:
        stripped = line.strip()
        if stripped.startswith("===="):
            rules += 1
            if rules == 3:
                return rows
            continue
        if rules == 2 and stripped:
            rows.append(line)
    raise SystemExit(f"function_coverage: FAIL: table '{caption}' is not closed")


def registers(interface):
    """(name, first address, last address) of every register and window."""
    found = []
    for row in table_rows(interface, "Register map"):
        match = re.match(r"\s+(0x[0-9A-F]{4})(?:-(0x[0-9A-F]{4}))?\s+(\S.*?)\s{2,}", row)
        if not match:
            continue
        first = int(match.group(1), 16)
        last = int(match.group(2), 16) if match.group(2) else first
        name = match.group(3)
        if name in ("counters", "timebase", "Ethernet counters"):
            continue
        if name in ("left link", "right link"):
            continue
        found.append((name, first, last))
    for row in table_rows(interface, "Timebase registers"):
        match = re.match(r"\s+(0x[0-9A-F]{4})\s+([A-Z_]+)\s", row)
        if match:
            found.append((match.group(2), int(match.group(1), 16), int(match.group(1), 16)))
    for row in table_rows(interface, "Link registers"):
        match = re.match(r"\s+0x([0-9A-F]{2})(?:-0x([0-9A-F]{2}))?\s+(RO|RW)\s+(\S.*)", row)
        if match:
            first = int(match.group(1), 16)
            last = int(match.group(2), 16) if match.group(2) else first
            field = match.group(4).split(",")[0].strip()
            for side, base in (("left", 0x0100), ("right", 0x0200)):
                found.append((f"{side} link {field}", base + first, base + last))
    if not found:
        raise SystemExit("function_coverage: FAIL: no register parsed from the interface")
    return found


def counters(interface):
    found = []
    for row in table_rows(interface, "Counters"):
        match = re.match(r"\s+(0x[0-9A-F]{4})\s+\S+\s+\S+\s+(\S.*)", row)
        if match:
            found.append((int(match.group(1), 16), match.group(2).strip()))
        elif found:
            found[-1] = (found[-1][0], found[-1][1] + " " + row.strip())
    if not found:
        raise SystemExit("function_coverage: FAIL: no counter parsed from the interface")
    return found


# ---- what each case checks ---------------------------------------------------------

def case_facts(work, toml):
    expected = json.loads((work / "expected.json").read_text())
    raw = tomllib.loads(toml.read_text())
    accesses = {}
    for response in expected.get("responses", []):
        for entry in response.get("entries", []):
            accesses.setdefault(entry["address"], []).append((entry["op"], entry.get("data", 0), entry.get("status")))
    reasons = set()
    flags = set()
    for report in expected.get("reports", []):
        reasons.add(report["fields"]["reason"])
        flags |= {bit for bit in range(REPORT_FLAGS) if report["fields"]["flags"] >> bit & 1}
    kinds = {action.get("kind") for action in raw.get("action", [])}
    return accesses, reasons, flags, raw, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, nargs="+", help="case work folders of run_cases.py")
    parser.add_argument("--cases", default=ROOT / "tests" / "cases" / "top")
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="the last coverage run", help="run named in the generated header")
    args = parser.parse_args()

    interface = Path(args.interface).read_text()
    register_list = registers(interface)
    counter_list = counters(interface)

    facts = {}
    for folder in sorted(Path(path) for path in args.work):
        verdict_file = folder / "verdict.txt"
        toml = Path(args.cases) / f"{folder.name}.toml"
        if not (folder / "expected.json").exists() or not toml.exists():
            continue
        if not verdict_file.exists():
            raise SystemExit(f"function_coverage: FAIL: {folder} has no verdict, the case did not finish")
        if verdict_file.read_text().strip() != "pass":
            continue
        facts[folder.name] = case_facts(folder, toml)
    if not facts:
        raise SystemExit("function_coverage: FAIL: no passing case found")

    def hits(test):
        return sorted(name for name, fact in facts.items() if test(*fact))

    rows = []
    for name, first, last in register_list:
        written = hits(lambda acc, r, f, raw, k: any(op == WRITE for a in range(first, last + 1) for op, _, _ in acc.get(a, [])))
        read = hits(lambda acc, r, f, raw, k: any(op == READ for a in range(first, last + 1) for op, _, _ in acc.get(a, [])))
        address = f"0x{first:04X}" + (f"-0x{last:04X}" if last != first else "")
        rows.append(("register", f"{address} {name}", written, read))
    for address, event in counter_list:
        counted = hits(lambda acc, r, f, raw, k: any(op == READ and data for op, data, _ in acc.get(address, [])))
        read = hits(lambda acc, r, f, raw, k: any(op == READ for op, _, _ in acc.get(address, [])))
        rows.append(("counter", f"0x{address:04X} {event}", counted, read))
    for reason in range(CLOSE_REASONS):
        rows.append(("close reason", str(reason), hits(lambda acc, r, f, raw, k: reason in r), []))
    for bit in range(REPORT_FLAGS):
        rows.append(("report flag", str(bit), hits(lambda acc, r, f, raw, k: bit in f), []))
    for mode, test in FAULT_MODES:
        rows.append(("fault mode", mode, hits(lambda acc, r, f, raw, k: test(raw, k)), []))

    def names(cases, shown):
        text = ", ".join(f"``{case}``" for case in cases[:shown])
        return text + (f" and {len(cases) - shown} more" if len(cases) > shown else "")

    out = [f".. Generated by tools/function_coverage.py from the expected results of {len(facts)} passing cases",
           f".. of {args.run}. Do not edit by hand.",
           "",
           ".. list-table:: Functions hit by the checked cases",
           "   :header-rows: 1",
           "   :widths: 12 38 30 20",
           "",
           "   * - Kind",
           "     - Item",
           "     - Written, counted or reached in",
           "     - Read back in"]
    missed = []
    for kind, item, first_cases, second_cases in rows:
        out.append(f"   * - {kind}")
        out.append(f"     - {item}")
        out.append(f"     - {names(first_cases, 4) or 'none'}")
        out.append(f"     - {names(second_cases, 3) or '-'}")
        if not first_cases and not second_cases:
            missed.append(f"{kind} {item}")
    out.append("")
    out.append(f"No passing case hits the following {len(missed)} items:")
    out.append("")
    out.extend(f"* {item}" for item in missed)
    Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
