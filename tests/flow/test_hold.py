# -----------------------------------------------------------------------------
# test_hold.py  Hold check on a routed hold violation
# -----------------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PROBE = ROOT / "tests" / "cases" / "hold"


def report(work, *extra):
    arguments = [sys.executable, str(ROOT / "tools" / "pnr_report.py"), "--stage", "route", "--ooc",
                 "--log", work / "nextpnr.log", "--report", work / "report.json",
                 "--delays", work / "routed_delays.json", "--speed", "8", *extra]
    result = subprocess.run([str(item) for item in arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


def place_and_route(work, late):
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/hold_probe.v; chparam -set LATE {late} hold_probe; "
                    f"synth_ecp5 -top hold_probe -json {work}/probe.json"], check=True)
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"))
    with open(work / "nextpnr.log", "w") as log:
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                                 "--json", work / "probe.json", "--lpf", PROBE / "hold_probe.lpf",
                                 "--post-route", ROOT / "tools" / "routed_delays.py",
                                 "--report", work / "report.json", "--detailed-timing-report"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    return result.returncode


@pytest.fixture(scope="module")
def late_capture(tmp_path_factory):
    work = tmp_path_factory.mktemp("late_capture")
    return work, place_and_route(work, 1)


@pytest.fixture(scope="module")
def late_launch(tmp_path_factory):
    work = tmp_path_factory.mktemp("late_launch")
    return work, place_and_route(work, 0)


def hold_rows(output):
    rows = {}
    for line in output.split("Hold, worst routed slack")[1].splitlines()[2:]:
        fields = line.split()
        if len(fields) == 9 and fields[8] in ("PASS", "FAIL"):
            rows[(fields[0], fields[1])] = (float(fields[7]), fields[8], float(fields[6]))
    return rows


# nextpnr passes this design, so the violation must come from the clock tree
def test_late_capture_clock_fails(late_capture):
    work, nextpnr_status = late_capture
    assert nextpnr_status == 0
    status, output = report(work, "--expect-clock", "clk")
    assert status == 2, output
    rows = hold_rows(output)
    slack, result, _ = rows[("clk", "capture_clock")]
    assert result == "FAIL" and slack < -1.0, output
    assert rows[("clk", "clk")][1] == "PASS"
    assert "nextpnr hold check: 0 violations shown" in output


# nextpnr flags this design, although the late clock launches
def test_late_launch_clock_passes_own_check(late_launch):
    work, nextpnr_status = late_launch
    assert nextpnr_status != 0
    status, output = report(work)
    assert status == 2, output
    rows = hold_rows(output)
    assert all(result == "PASS" for _, result, _ in rows.values()), output
    assert "nextpnr hold check: 1 violations shown" in output


@pytest.mark.parametrize("before, after", [
    ("Hold/min time violation for path", "Hold/min time violation on path"),
    ("Info: 1 Hold/min time violations", "Info: 2 Hold/min time violations"),
    ("Info: Critical path report for", "Info: Path report for"),
])
def test_damaged_hold_section_fails(late_launch, tmp_path, before, after):
    work, _ = late_launch
    copy = tmp_path / "copy"
    copy.mkdir()
    for name in ("report.json", "routed_delays.json"):
        (copy / name).write_text((work / name).read_text())
    text = (work / "nextpnr.log").read_text()
    assert before in text
    (copy / "nextpnr.log").write_text(text.replace(before, after))
    status, output = report(copy)
    assert status == 1 and "FAIL" in output, output


def test_missing_clock_pin_fails(late_capture, tmp_path):
    work, _ = late_capture
    tree = json.loads((work / "routed_delays.json").read_text())
    del tree["nets"]["capture_clock"]["sinks"]["second_TRELLIS_FF_Q.CLK"]
    copy = tmp_path / "copy"
    copy.mkdir()
    (copy / "routed_delays.json").write_text(json.dumps(tree))
    for name in ("report.json", "nextpnr.log"):
        (copy / name).write_text((work / name).read_text())
    status, output = report(copy)
    assert status == 1 and "second_TRELLIS_FF_Q" in output, output


def test_missing_delays_fails(late_capture):
    work, _ = late_capture
    arguments = [sys.executable, str(ROOT / "tools" / "pnr_report.py"), "--stage", "route", "--ooc",
                 "--log", str(work / "nextpnr.log"), "--report", str(work / "report.json"), "--speed", "8"]
    result = subprocess.run(arguments, capture_output=True, text=True)
    assert result.returncode == 1 and "--delays" in result.stdout


# ---- Clock network skew ------------------------------------------------------

@pytest.fixture(scope="module")
def global_chain(tmp_path_factory):
    work = tmp_path_factory.mktemp("global_chain")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/skew_probe.v; synth_ecp5 -top skew_probe -json {work}/probe.json"],
                   check=True)
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"))
    with open(work / "nextpnr.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                        "--json", work / "probe.json", "--lpf", PROBE / "hold_probe.lpf",
                        "--post-route", ROOT / "tools" / "routed_delays.py",
                        "--write", work / "routed.json",
                        "--report", work / "report.json", "--detailed-timing-report"],
                       stdout=log, stderr=subprocess.STDOUT, env=environment, check=True)
    return work


# The same steps as make pnr-retime, on the probe
@pytest.fixture(scope="module")
def retimed_chain(global_chain):
    work = global_chain
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays-speed7.json"))
    with open(work / "retime-speed7.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                        "--json", work / "routed.json", "--lpf", PROBE / "hold_probe.lpf",
                        "--no-pack", "--no-place", "--pre-route", ROOT / "flow" / "release_globals.py",
                        "--post-route", ROOT / "tools" / "routed_delays.py",
                        "--report", work / "report-speed7.json", "--detailed-timing-report"],
                       stdout=log, stderr=subprocess.STDOUT, env=environment, check=True)
    return work


def retimed_report(work, routed_log):
    arguments = [sys.executable, str(ROOT / "tools" / "pnr_report.py"), "--stage", "route", "--ooc",
                 "--log", work / "retime-speed7.log", "--routed-log", routed_log,
                 "--report", work / "report-speed7.json", "--delays", work / "routed_delays-speed7.json",
                 "--speed", "7"]
    result = subprocess.run([str(item) for item in arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


# The chain has no repair here, and at grade 7 it sits at about zero hold
# slack at the least delays, so only the re-timing itself is judged
def test_retimed_grade_7(retimed_chain):
    status, output = retimed_report(retimed_chain, retimed_chain / "nextpnr.log")
    assert status in (0, 2), output
    assert "Routing 0 arcs" in (retimed_chain / "retime-speed7.log").read_text()
    assert "speed grade 7" in output
    assert re.search(r"global_clock\s+[0-9.]+\s+10\.00\s+PASS", output), output


def test_retimed_clock_missing_from_routed_run_fails(retimed_chain, tmp_path):
    log = tmp_path / "nextpnr.log"
    log.write_text((retimed_chain / "nextpnr.log").read_text().replace("'global_clock'", "'other_clock'"))
    status, output = retimed_report(retimed_chain, log)
    assert status == 1 and "not in the routed run" in output, output


def figure_table(tmp_path, change):
    text = (ROOT / "flow" / "device_figures.tsv").read_text()
    table = tmp_path / "figures.tsv"
    table.write_text(change(text))
    return table


def primary_skew():
    for line in (ROOT / "flow" / "device_figures.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["primary_clock_skew", "8"]:
            return fields[2]
    raise AssertionError("no primary clock skew for grade 8")


def test_network_skew_charged(global_chain):
    status, output = report(global_chain)
    assert status == 0, output
    slack, result, network = hold_rows(output)[("global_clock", "global_clock")]
    assert result == "PASS" and network == pytest.approx(float(primary_skew()), abs=0.005), output
    assert "primary_clock_skew" in output and "assumed" in output


# The same routed chain fails once the network skew exceeds its own slack
def test_larger_network_skew_fails(global_chain, tmp_path):
    table = figure_table(tmp_path, lambda text: text.replace(f"primary_clock_skew\t8\t{primary_skew()}",
                                                             "primary_clock_skew\t8\t5.000"))
    status, output = report(global_chain, "--figures", table)
    assert status == 2, output
    assert hold_rows(output)[("global_clock", "global_clock")][1] == "FAIL", output


@pytest.mark.parametrize("before, after, message", [
    ("primary_clock_skew\t8\t", "primary_clock_skew\t6\t", "no figure primary_clock_skew"),
    ("primary_clock_skew\t8\t0.", "primary_clock_skew\t8\t0,", "is not a number"),
    ("edge_clock_skew\t8\t0.200\tassumed", "edge_clock_skew\t8\t0.200", "expected 5 tab-separated fields"),
    ("edge_clock_skew\t8\t0.200\tassumed", "edge_clock_skew\t8\t0.200\tguessed", "neither published"),
])
def test_bad_figure_table_fails(global_chain, tmp_path, before, after, message):
    table = figure_table(tmp_path, lambda text: text.replace(before, after, 1))
    status, output = report(global_chain, "--figures", table)
    assert status == 1 and message in output, output


def test_missing_figure_table_fails(global_chain, tmp_path):
    status, output = report(global_chain, "--figures", tmp_path / "absent.tsv")
    assert status == 1 and "no figure table" in output, output


# ---- Least delays ----------------------------------------------------------

# The network figure is set half way between the chain's worst slack at the
# least and at the largest pip delays. The summary must fail it, although the
# largest-delay figure that nextpnr's report gives would pass it.
def test_least_delays_fail_where_largest_pass(global_chain, tmp_path):
    status, output = report(global_chain)
    assert status == 0 and "at the least delays" in output, output
    least = hold_rows(output)[("global_clock", "global_clock")][0]
    status, output = report(global_chain, "--largest-delays")
    assert status == 0 and "at the largest delays" in output, output
    largest = hold_rows(output)[("global_clock", "global_clock")][0]
    assert largest - least >= 0.02, (least, largest)

    figure = float(primary_skew()) + (least + largest) / 2
    table = figure_table(tmp_path, lambda text: text.replace(f"primary_clock_skew\t8\t{primary_skew()}",
                                                             f"primary_clock_skew\t8\t{figure:.3f}"))
    status, output = report(global_chain, "--figures", table, "--largest-delays")
    assert status == 0, output
    assert hold_rows(output)[("global_clock", "global_clock")][1] == "PASS", output
    status, output = report(global_chain, "--figures", table)
    assert status == 2, output
    slack, result, _ = hold_rows(output)[("global_clock", "global_clock")]
    assert result == "FAIL" and slack < 0, output


def test_old_delay_file_fails(global_chain, tmp_path):
    tree = json.loads((global_chain / "routed_delays.json").read_text())
    del tree["data"]
    copy = tmp_path / "copy"
    copy.mkdir()
    (copy / "routed_delays.json").write_text(json.dumps(tree))
    for name in ("report.json", "nextpnr.log"):
        (copy / name).write_text((global_chain / name).read_text())
    status, output = report(copy)
    assert status == 1 and "no data nets" in output, output
