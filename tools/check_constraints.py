#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_constraints.py  Compare constraints and flow settings with the spec
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tools"))

import device_figures


# Supply each I/O standard needs from its bank
STANDARD_VCCIO = {
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVDS":     2.5,
}
DIFFERENTIAL = {"LVDS"}

IOBUF_KEYS = {"IO_TYPE", "DIFFRESISTOR", "SLEWRATE", "PULLMODE", "DRIVE"}
DEVICE_FLAG = {"LFE5U-85F": "--85k"}

# A bank 8 pin with one of these roles is used by SPI flash configuration
SPI_ROLE = re.compile(r"(^|/)(CSSPIN|MOSI|MISO|SN|IO[0-3])(/|$)")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.errors = []
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.errors.append(message)
        return condition


# ---- reStructuredText simple tables -----------------------------------------

def read_tables(path):
    """Return the simple tables of a document as lists of row dicts.

    A table is a ruler, a header row, a ruler, body rows and a closing ruler.
    Every body row must fit the columns of its rulers, or the file is refused.
    """
    lines = Path(path).read_text().splitlines()
    ruler = re.compile(r"^=+( +=+)*$")
    tables = []
    index = 0
    while index < len(lines):
        # A section underline follows its title line; a table ruler never
        # follows text directly.
        underline = index > 0 and lines[index - 1].strip() != ""
        if underline or not ruler.match(lines[index]):
            index += 1
            continue
        opening = lines[index]
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", opening)]
        if index + 2 >= len(lines) or lines[index + 2] != opening:
            raise CheckError(f"{path}:{index + 1}: table header not closed by a ruler")
        header = split_row(lines[index + 1], spans, path, index + 2)
        rows = []
        index += 3
        while index < len(lines) and lines[index] != opening:
            if ruler.match(lines[index]):
                raise CheckError(f"{path}:{index + 1}: ruler does not match the table")
            if not lines[index].strip():
                raise CheckError(f"{path}:{index + 1}: blank line inside a table")
            rows.append(dict(zip(header, split_row(lines[index], spans, path, index + 1))))
            index += 1
        if index >= len(lines):
            raise CheckError(f"{path}: table with columns {header} is not closed")
        tables.append((tuple(header), rows))
        index += 1
    return tables


def split_row(line, spans, path, number):
    cells = []
    for column, (start, end) in enumerate(spans):
        stop = spans[column + 1][0] if column + 1 < len(spans) else len(line)
        if start > 0 and line[start - 1:start].strip():
            raise CheckError(f"{path}:{number}: text crosses a column edge: {line!r}")
        cells.append(line[start:stop].strip())
    if line[:spans[0][0]].strip():
        raise CheckError(f"{path}:{number}: text left of the table: {line!r}")
    return cells


def find_table(tables, header, path):
    found = [rows for columns, rows in tables if columns == header]
    if len(found) != 1:
        raise CheckError(f"{path}: expected one table with columns {header}, found {len(found)}")
    return found[0]


def known_tables(tables, allowed, path):
    for columns, _ in tables:
        if columns not in allowed:
            raise CheckError(f"{path}: table with columns {columns} is not one this check reads")


# ---- LPF ---------------------------------------------------------------------

LPF_PATTERNS = [
    ("bank",   re.compile(r'^BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s*V$')),
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z0-9]+)"$')),
    ("iobuf",  re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)$')),
    ("freq",   re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz$')),
]


def read_lpf(path):
    lpf = {"bank": {}, "locate": {}, "iobuf": {}, "freq": {}}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";") or line.count(";") != 1:
            raise CheckError(f"{path}:{number}: not one statement ending in ';': {raw!r}")
        statement = line[:-1].strip()
        for kind, pattern in LPF_PATTERNS:
            match = pattern.match(statement)
            if match:
                break
        else:
            raise CheckError(f"{path}:{number}: statement not understood: {raw!r}")
        if kind == "bank":
            key, value = int(match.group(1)), float(match.group(2))
        elif kind == "locate":
            key, value = match.group(1), match.group(2)
        elif kind == "iobuf":
            key = match.group(1)
            value = {}
            for item in match.group(2).split():
                name, setting = item.split("=", 1)
                if name not in IOBUF_KEYS or name in value:
                    raise CheckError(f"{path}:{number}: IOBUF attribute {name} not understood")
                value[name] = setting
        else:
            key, value = (match.group(1), match.group(2)), float(match.group(3))
        if key in lpf[kind]:
            raise CheckError(f"{path}:{number}: second {kind} statement for {key}")
        lpf[kind][key] = value
    return lpf


# ---- device database ---------------------------------------------------------

def read_iodb(path, package):
    database = json.loads(Path(path).read_text())
    if package not in database["packages"]:
        raise CheckError(f"{path}: package {package} not in the database")
    pins = database["packages"][package]
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    by_site = {(v["row"], v["col"], v["pio"]): k for k, v in pins.items()}
    result = {}
    for pin, site in pins.items():
        key = (site["row"], site["col"], site["pio"])
        info = meta.get(key)
        if info is None:
            raise CheckError(f"{path}: pin {pin} has no metadata")
        pair = None
        if site["pio"] in "AC":
            pair = by_site.get((site["row"], site["col"], chr(ord(site["pio"]) + 1)))
        result[pin] = {
            "bank": info["bank"],
            "function": info.get("function", "-") or "-",
            "pio": site["pio"],
            "pair": pair,
        }
    return result


# ---- RTL and make settings ---------------------------------------------------

def read_top_ports(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+top\b[^;]*?\(\s*(.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{path}: module top with an ANSI port list not found")
    ports = {}
    for item in match.group(1).split(","):
        item = item.strip()
        found = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)$", item)
        if not found:
            raise CheckError(f"{path}: port declaration not understood: {item!r}")
        direction, msb, lsb, name = found.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports, text


def read_pll(text, path):
    blocks = re.findall(r"EHXPLLL\s*#\s*\((.*?)\)\s*\w+\s*\(", text, re.S)
    if len(blocks) != 1:
        raise CheckError(f"{path}: expected one EHXPLLL instance, found {len(blocks)}")
    parameters = {}
    for name, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", blocks[0]):
        parameters[name] = value.strip('"')
    return parameters


def read_make_settings(path):
    settings = {}
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", raw)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ---- checks ------------------------------------------------------------------

def check(args):
    report = Report()
    pins_tables = read_tables(args.pins)
    clock_tables = read_tables(args.clocks)

    device_header = ("Setting", "Value")
    bank_header = ("Bank", "VCCIO", "Interface", "Pins")
    pin_header = ("Port", "Pin", "Pair", "Bank", "Standard", "Function")
    candidate_header = ("Pin", "Function", "Route to the primary clock network")
    rxc_header = ("Pin", "Buffer", "Delay (ns)")
    budget_headers = {("Assumed figure", "Value", "Applies to"), ("Receive term (ns)", "Grade 8", "Grade 7"),
                      ("Transmit term (ns)", "Grade 8", "Grade 7"), ("Link term (ns)", "Grade 8", "Grade 7"),
                      ("Device figure (ns)", "8", "7", "Basis", "Source"), ("Rule, eye left (ns)", "Grade 8", "Grade 7")}
    known_tables(pins_tables, {device_header, bank_header, pin_header,
                               candidate_header, rxc_header} | budget_headers, args.pins)

    clock_header = ("Clock", "Source", "MHz", "Constraint")
    pll_header = ("Parameter", "Value")
    reset_header = ("Domain", "Clock", "Reset", "Held while")
    # The tolerance checks hold no constraint, so they are only allowed here
    tolerance_header = ("Figure", "Worst case at the limit", "Margin")
    known_tables(clock_tables, {clock_header, pll_header, reset_header, tolerance_header}, args.clocks)

    device = {row["Setting"]: row["Value"] for row in find_table(pins_tables, device_header, args.pins)}
    for key in ("Device", "Package", "Speed grade"):
        if key not in device:
            raise CheckError(f"{args.pins}: device table has no {key} row")
    if args.iodb is None:
        raise CheckError("no Trellis database with ECP5/LFE5U-85F/iodb.json (set TRELLIS_DB or --iodb)")
    iodb = read_iodb(args.iodb, device["Package"])

    banks = {}
    for row in find_table(pins_tables, bank_header, args.pins):
        banks[int(row["Bank"])] = (float(row["VCCIO"]), int(row["Pins"]))

    lpf = read_lpf(args.lpf)
    ports, top_text = read_top_ports(args.top)

    # Pins against the database and the bank plan
    used = {}
    bank_count = {}
    table_ports = set()
    for row in find_table(pins_tables, pin_header, args.pins):
        port, pin, pair, standard = row["Port"], row["Pin"], row["Pair"], row["Standard"]
        bank = int(row["Bank"])
        table_ports.add(port)
        if not report.expect(pin in iodb, f"{port}: pin {pin} is not in {device['Package']}"):
            continue
        site = iodb[pin]
        report.expect(site["bank"] == bank, f"{port}: pin {pin} is in bank {site['bank']}, table says {bank}")
        report.expect(site["function"] == row["Function"],
                      f"{port}: pin {pin} has function {site['function']}, table says {row['Function']}")
        report.expect(standard in STANDARD_VCCIO, f"{port}: standard {standard} unknown")
        report.expect(bank in banks, f"{port}: bank {bank} missing from the bank table")
        if standard in STANDARD_VCCIO and bank in banks:
            report.expect(STANDARD_VCCIO[standard] == banks[bank][0],
                          f"{port}: {standard} needs VCCIO {STANDARD_VCCIO[standard]} V, bank {bank} has {banks[bank][0]} V")
        members = [pin]
        if standard in DIFFERENTIAL:
            report.expect(site["pio"] in "AC", f"{port}: pin {pin} is not the true pin of a pair")
            report.expect(site["pair"] == pair, f"{port}: pair of {pin} is {site['pair']}, table says {pair}")
            members.append(pair)
        else:
            report.expect(pair == "-", f"{port}: single-ended port lists pair pin {pair}")
        for member in members:
            report.expect(member not in used, f"{port}: pin {member} also used by {used.get(member)}")
            used[member] = port
            bank_count[bank] = bank_count.get(bank, 0) + 1
        if bank == 8:
            report.expect(not SPI_ROLE.search(site["function"]),
                          f"{port}: pin {pin} ({site['function']}) is used by SPI flash configuration")

        # Constraint file entries for the same port
        report.expect(lpf["locate"].get(port) == pin,
                      f"{port}: LPF places it on {lpf['locate'].get(port)}, table says {pin}")
        iobuf = lpf["iobuf"].get(port, {})
        report.expect(iobuf.get("IO_TYPE") == standard,
                      f"{port}: LPF IO_TYPE is {iobuf.get('IO_TYPE')}, table says {standard}")

    for bank, (vccio, count) in banks.items():
        report.expect(lpf["bank"].get(bank) == vccio,
                      f"bank {bank}: LPF VCCIO is {lpf['bank'].get(bank)}, table says {vccio}")
        report.expect(bank_count.get(bank, 0) == count,
                      f"bank {bank}: {bank_count.get(bank, 0)} pins used, table says {count}")
    for bank in lpf["bank"]:
        report.expect(bank in banks, f"bank {bank}: LPF sets a supply the bank table does not list")

    report.expect(set(ports) == table_ports,
                  f"top ports and pin table differ: only in top {sorted(set(ports) - table_ports)}, "
                  f"only in table {sorted(table_ports - set(ports))}")
    for kind in ("locate", "iobuf"):
        extra = set(lpf[kind]) - table_ports
        report.expect(not extra, f"LPF {kind} entries for ports not in the pin table: {sorted(extra)}")

    # Clock frequencies, sources and the PLL
    clocks = find_table(clock_tables, clock_header, args.clocks)
    pll_rows = {row["Parameter"]: row["Value"] for row in find_table(clock_tables, pll_header, args.clocks)}
    pll = read_pll(top_text, args.top)
    for name, value in pll_rows.items():
        if name.startswith("VCO"):
            continue
        report.expect(pll.get(name) == value, f"PLL {name}: top level has {pll.get(name)}, table says {value}")
    report.expect(pll.get("FEEDBK_PATH") == "CLKOP", "PLL feedback must be CLKOP for this derivation")

    constrained = set()
    reference = None
    for row in clocks:
        frequency = float(row["MHz"])
        constraint = row["Constraint"].split()
        if not report.expect(len(constraint) == 2 and constraint[0] in ("PORT", "NET"),
                             f"clock {row['Clock']}: constraint {row['Constraint']!r} not understood"):
            continue
        key = (constraint[0], constraint[1])
        source = row["Source"]
        report.expect(key in lpf["freq"], f"clock {row['Clock']}: no LPF FREQUENCY {key[0]} {key[1]}")
        if key in lpf["freq"]:
            report.expect(abs(lpf["freq"][key] - frequency) < 1e-6,
                          f"clock {row['Clock']}: LPF gives {lpf['freq'][key]} MHz, table says {frequency}")
        constrained.add(key)
        words = source.split()
        if words and words[0] in ports and len(words) > 1 and words[1].startswith("pin"):
            pin = lpf["locate"].get(words[0])
            function = iodb.get(pin, {}).get("function", "-")
            if "general routing" not in source:
                report.expect(function.startswith("PCLKT"),
                              f"clock {row['Clock']}: pin {pin} ({function}) is not a primary clock input")
            if row["Clock"] == "ctrl":
                reference = frequency
    if report.expect(reference is not None, "clock table has no ctrl row on an oscillator pin"):
        try:
            divide_in = int(pll["CLKI_DIV"])
            divide_fb = int(pll["CLKFB_DIV"])
            divide_op = int(pll["CLKOP_DIV"])
            divide_os = int(pll["CLKOS_DIV"])
        except (KeyError, ValueError) as error:
            raise CheckError(f"{args.top}: PLL divider not readable: {error}")
        clkop = reference / divide_in * divide_fb
        vco = clkop * divide_op
        derived = {"PLL CLKOP": clkop, "PLL CLKOS": vco / divide_os}
        for row in clocks:
            if row["Source"] in derived:
                report.expect(abs(derived[row["Source"]] - float(row["MHz"])) < 1e-6,
                              f"clock {row['Clock']}: PLL gives {derived[row['Source']]} MHz, table says {row['MHz']}")
        vco_rows = [value for name, value in pll_rows.items() if name.startswith("VCO")]
        report.expect(len(vco_rows) == 1 and abs(float(vco_rows[0]) - vco) < 1e-6,
                      f"PLL VCO is {vco} MHz, table says {vco_rows}")
    for key in lpf["freq"]:
        report.expect(key in constrained, f"LPF FREQUENCY {key[0]} {key[1]} is not in the clock table")

    # Flow settings
    make = read_make_settings(args.flow)
    report.expect(make.get("NEXTPNR_DEVICE") == DEVICE_FLAG.get(device["Device"]),
                  f"flow device flag {make.get('NEXTPNR_DEVICE')} does not select {device['Device']}")
    report.expect(make.get("PACKAGE") == device["Package"],
                  f"flow package {make.get('PACKAGE')}, table says {device['Package']}")
    report.expect(make.get("SPEED") == device["Speed grade"],
                  f"flow speed grade {make.get('SPEED')}, table says {device['Speed grade']}")
    report.expect(make.get("LPF") == "constraints/shamisen_ta.lpf",
                  f"flow LPF setting {make.get('LPF')} is not the project constraint file")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default=ROOT / "doc/spec/pins.rst")
    parser.add_argument("--clocks", default=ROOT / "doc/spec/clocks.rst")
    parser.add_argument("--lpf", default=ROOT / "constraints/shamisen_ta.lpf")
    parser.add_argument("--top", default=ROOT / "rtl/top.v")
    parser.add_argument("--flow", default=ROOT / "mk/flow.mk")
    parser.add_argument("--iodb", default=device_figures.trellis_file("ECP5/LFE5U-85F/iodb.json"))
    args = parser.parse_args()
    try:
        report = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_constraints: FAIL: {error}")
        return 1
    for message in report.errors:
        print(f"check_constraints: mismatch: {message}")
    status = "FAIL" if report.errors else "PASS"
    print(f"check_constraints: {status}: {report.checks} checks, {len(report.errors)} mismatches")
    return 1 if report.errors else 0


if __name__ == "__main__":
    sys.exit(main())
