# -----------------------------------------------------------------------------
# test_flow_tools.py  Report parser, crossing bound and picture checks
# -----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOLS = ROOT / "tools"


def tool(name, *arguments):
    result = subprocess.run([sys.executable, str(TOOLS / name), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def run(tmp_path_factory):
    work = tmp_path_factory.mktemp("ooc")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {ROOT}/rtl/reset_seq.v {ROOT}/rtl/reset_sync.v {ROOT}/rtl/sync_bits.v; "
                    f"synth_ecp5 -nowidelut -top reset_seq -json {work}/top.json"], check=True)
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"))
    with open(work / "nextpnr.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                        "--out-of-context", "--freq", "133", "--json", work / "top.json",
                        "--post-route", TOOLS / "routed_delays.py",
                        "--report", work / "report.json", "--detailed-timing-report",
                        "--write", work / "routed.json"], stdout=log, stderr=subprocess.STDOUT,
                       env=environment, check=True)
    return work


def edited(run, name, before, after):
    text = (run / name).read_text()
    assert before in text
    copy = run / ("edited-" + name)
    copy.write_text(text.replace(before, after))
    return copy


def test_report_parses(run):
    status, output = tool("pnr_report.py", "--stage", "route", "--ooc", "--log", run / "nextpnr.log",
                          "--report", run / "report.json", "--delays", run / "routed_delays.json",
                          "--speed", "8", "--expect-clock", "clk")
    assert status == 0, output
    assert "DP16KD" in output and "clk_link_l" in output


@pytest.mark.parametrize("before, after", [
    ("Info: Device utilisation:", "Info: Device use:"),
    ("MULT18X18D:", "MULT18X18D"),
    ("Max frequency for clock", "Max freq for clock"),
    ("Info: Routing complete.", "Info: Routing stopped."),
    ("Info: Program finished normally.", "Info: Program ended."),
])
def test_report_fails_on_damaged_log(run, before, after):
    log = edited(run, "nextpnr.log", before, after)
    status, output = tool("pnr_report.py", "--stage", "route", "--ooc", "--log", log,
                          "--report", run / "report.json", "--delays", run / "routed_delays.json",
                          "--speed", "8")
    assert status == 1, output
    assert "FAIL" in output


def stopped_log(run, keep_progress):
    lines = (run / "nextpnr.log").read_text().splitlines()
    start = next(number for number, line in enumerate(lines) if line.startswith("Info: Routing"))
    progress = [number for number, line in enumerate(lines) if "|" in line and number > start]
    assert progress
    kept = lines[:progress[0] + 3]
    if not keep_progress:
        kept = [line for line in kept if "|" not in line]
    copy = run / f"stopped-{keep_progress}.log"
    copy.write_text("\n".join(kept) + "\n")
    return copy


def test_report_gives_congestion_of_stopped_run(run):
    summary = run / "stopped-summary.txt"
    status, output = tool("pnr_report.py", "--stage", "route", "--log", stopped_log(run, True),
                          "--time-limit", "120", "--out", summary)
    assert status == 1 and "FAIL" in output
    assert "120-minute limit" in summary.read_text() and "arcs left" in summary.read_text()


def test_report_fails_on_stopped_run_without_progress(run):
    status, output = tool("pnr_report.py", "--stage", "route", "--log", stopped_log(run, False))
    assert status == 1 and "no router progress line" in output


def test_report_fails_on_missing_clock(run):
    status, output = tool("pnr_report.py", "--stage", "route", "--ooc", "--log", run / "nextpnr.log",
                          "--report", run / "report.json", "--delays", run / "routed_delays.json",
                          "--speed", "8", "--expect-clock", "clk_proc")
    assert status == 1 and "clk_proc" in output


def test_crossings_bounded(run):
    status, output = tool("cdc_delays.py", "--report", run / "report.json", "--routed", run / "routed.json")
    assert status == 0, output
    assert "clk_link_l" in output and "PASS" in output


def test_crossings_fail_without_net_timing(run):
    report = json.loads((run / "report.json").read_text())
    del report["detailed_net_timings"]
    copy = run / "short-report.json"
    copy.write_text(json.dumps(report))
    status, output = tool("cdc_delays.py", "--report", copy, "--routed", run / "routed.json")
    assert status == 1 and "FAIL" in output


def test_crossings_fail_over_period(run):
    report = json.loads((run / "report.json").read_text())
    for name in report["fmax"]:
        report["fmax"][name]["constraint"] = 5000
    copy = run / "fast-report.json"
    copy.write_text(json.dumps(report))
    status, output = tool("cdc_delays.py", "--report", copy, "--routed", run / "routed.json")
    assert status == 2 and "FAIL" in output


def test_crossings_fail_on_logic_driver(tmp_path):
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {ROOT}/tests/cases/crossing/logic_crossing.v; "
                    f"synth_ecp5 -nowidelut -top logic_crossing -json {tmp_path}/top.json"], check=True)
    with open(tmp_path / "nextpnr.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                        "--out-of-context", "--freq", "100", "--json", tmp_path / "top.json",
                        "--report", tmp_path / "report.json", "--detailed-timing-report",
                        "--write", tmp_path / "routed.json"], stdout=log, stderr=subprocess.STDOUT, check=True)
    status, output = tool("cdc_delays.py", "--report", tmp_path / "report.json", "--routed", tmp_path / "routed.json")
    assert status == 2, output
    assert "logic, not a register, drives" in output and "1 failed" in output


def test_picture(run):
    picture = run / "placement.png"
    status, output = tool("placement_png.py", "--routed", run / "routed.json", "--out", picture)
    assert status == 0, output
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_picture_fails_on_unplaced_cell(run):
    design = json.loads((run / "routed.json").read_text())
    cell = next(iter(design["modules"]["top"]["cells"].values()))
    del cell["attributes"]["NEXTPNR_BEL"]
    copy = run / "unplaced.json"
    copy.write_text(json.dumps(design))
    status, output = tool("placement_png.py", "--routed", copy, "--out", run / "x.png")
    assert status == 1 and "FAIL" in output


# ---- Reset copies ---------------------------------------------------------------

RESET_TOP = """\
    reset_sync u_rst_a (.clk(clk), .rst_request(req), .rst(rst_a));
    reset_sync #(.STAGES(2)) u_rst_b (.clk(clk), .rst_request(rst_a), .rst(rst_b));
    reset_sync #(.STAGES(2)) u_rst_c (.clk(clk), .rst_request(rst_a), .rst(rst_c[1]));
"""


def reset_netlist(path, c_driver):
    cells = {
        "ff_a": {"type": "TRELLIS_FF", "connections": {"Q": [10]}},
        "ff_b": {"type": "TRELLIS_FF", "connections": {"Q": [11]}},
        "ff_c": {"type": "TRELLIS_FF", "connections": {"Q": [12]}},
    }
    netnames = {"rst_a": {"bits": [10]}, "rst_b": {"bits": [11]},
                "rst_c": {"bits": [13, c_driver]}}
    design = {"modules": {"top": {"attributes": {"top": 1}, "cells": cells, "netnames": netnames}}}
    path.write_text(json.dumps(design))


def test_reset_copies_pass(tmp_path):
    (tmp_path / "top.v").write_text(RESET_TOP)
    reset_netlist(tmp_path / "top.json", 12)
    status, output = tool("reset_copies.py", "--netlist", tmp_path / "top.json", "--top", tmp_path / "top.v")
    assert status == 0 and "PASS: 3 reset synchronizers" in output


@pytest.mark.parametrize("driver, message", [(11, "shares its register ff_b"),
                                             (14, "is not driven by a register")])
def test_reset_copies_fail_on_merged_copy(tmp_path, driver, message):
    (tmp_path / "top.v").write_text(RESET_TOP)
    reset_netlist(tmp_path / "top.json", driver)
    status, output = tool("reset_copies.py", "--netlist", tmp_path / "top.json", "--top", tmp_path / "top.v")
    assert status == 1 and message in output


def test_reset_copies_fail_on_unparsed_instance(tmp_path):
    (tmp_path / "top.v").write_text(RESET_TOP + "    reset_sync\n        u_rst_d (.clk(clk));\n")
    reset_netlist(tmp_path / "top.json", 12)
    status, output = tool("reset_copies.py", "--netlist", tmp_path / "top.json", "--top", tmp_path / "top.v")
    assert status != 0


# ==== Run record tables ========================================================

# The committed record of 5fe6a51 has a clk_proc miss and a hold miss on seed 3
RECORD = ROOT / "runs" / "pnr-5fe6a510fc82"


def copy_record(folder, seeds=(1, 2, 3, 4)):
    for seed in seeds:
        for kind in ("summary", "io"):
            name = f"seed{seed}-{kind}.txt"
            (folder / name).write_text((RECORD / name).read_text())


def test_run_tables(tmp_path):
    copy_record(tmp_path)
    status, output = tool("run_tables.py", "--run", tmp_path)
    assert status == 0, output
    assert "| clk_proc | 100 | 108.18 | 102.76 | 94.47 (fail) | 101.64 |" in output, output
    assert "| clk_link_l | 0.06 | 0.06 | -0.15 (1 failing) | 0.06 |" in output, output
    assert "| RGMII receive | open (fail) |" in output, output


def test_run_tables_fail_on_missing_seed(tmp_path):
    copy_record(tmp_path, (1, 2, 3))
    status, output = tool("run_tables.py", "--run", tmp_path)
    assert status == 1 and output == ""


@pytest.mark.parametrize("before, after", [("  clk_proc                108.18    100.00  PASS",
                                            "  clk_proc                108.18    100.00  MAYBE"),
                                           ("Fmax (MHz)", "Fmax"),
                                           ("  RGMII transmit               0.222  PASS",
                                            "  RGMII transmit               0.222")])
def test_run_tables_fail_on_unread_line(tmp_path, before, after):
    copy_record(tmp_path)
    for name in ("seed1-summary.txt", "seed1-io.txt"):
        text = (tmp_path / name).read_text()
        (tmp_path / name).write_text(text.replace(before, after))
    assert before in (RECORD / "seed1-summary.txt").read_text() + (RECORD / "seed1-io.txt").read_text()
    status, output = tool("run_tables.py", "--run", tmp_path)
    assert status == 1 and output == ""


# Summaries written at the least delays carry a hold repair section
def least_delay_record(folder, missed_on_seed=None):
    copy_record(folder)
    for seed in (1, 2, 3, 4):
        path = folder / f"seed{seed}-summary.txt"
        text = path.read_text().replace("Hold, worst routed slack (ns)", "Hold, worst routed slack at the least delays (ns)")
        repair = "Hold repair\n  3 arcs below the 0.050 ns margin at the least delays, 3 repaired, 0 missed\n"
        if seed == missed_on_seed:
            repair = ("Hold repair\n  3 arcs below the 0.050 ns margin at the least delays, 2 repaired, 1 missed\n"
                      "  missed  clk_proc  +0.012  a -> b.DIA5: no detour\n")
        path.write_text(text.replace("\nCrossings, worst routed path", "\n" + repair + "\nCrossings, worst routed path"))


def test_run_tables_least_delays(tmp_path):
    least_delay_record(tmp_path, missed_on_seed=2)
    status, output = tool("run_tables.py", "--run", tmp_path)
    assert status == 0, output
    assert "Worst hold slack at the least delays" in output, output
    assert "| Missed | 0 | 1 | 0 | 0 |" in output, output


def test_run_tables_fail_on_uncounted_miss(tmp_path):
    least_delay_record(tmp_path, missed_on_seed=2)
    path = tmp_path / "seed2-summary.txt"
    path.write_text(path.read_text().replace("2 repaired, 1 missed", "3 repaired, 0 missed"))
    status, output = tool("run_tables.py", "--run", tmp_path)
    assert status == 1 and output == ""


def test_run_tables_fail_on_mixed_delays(tmp_path):
    least_delay_record(tmp_path)
    (tmp_path / "seed3-summary.txt").write_text((RECORD / "seed3-summary.txt").read_text())
    status, output = tool("run_tables.py", "--run", tmp_path)
    assert status == 1 and output == ""


# ==== Runs stopped by the hold repair ==========================================

# The repair stops nextpnr only when it cannot check at all
STOPPED_LOG = """Info: Routing complete.
Info: Max frequency for clock '$glbnet$clk_proc': 107.34 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock 'clk_eth_rx': 114.86 MHz (FAIL at 125.00 MHz)
hold_repair: route not traced: a -> b.DIA5
hold_repair: FAIL: 1 register arcs without a traceable route
"""


def test_hold_repair_stop_summary(tmp_path):
    (tmp_path / "nextpnr.log").write_text(STOPPED_LOG)
    status, output = tool("pnr_report.py", "--stage", "route", "--log", tmp_path / "nextpnr.log",
                          "--speed", "7", "--time-limit", "120", "--out", tmp_path / "summary.txt")
    summary = (tmp_path / "summary.txt").read_text()
    assert status != 0
    assert "Run stopped by the hold repair after routing" in summary, summary
    assert "without a traceable route" in summary and "120-minute limit" not in summary, summary
    assert "'clk_eth_rx': 114.86 MHz (FAIL at 125.00 MHz)" in summary, summary
