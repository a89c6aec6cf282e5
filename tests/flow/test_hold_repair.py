# -----------------------------------------------------------------------------
# test_hold_repair.py  Post-route hold repair on a forced deficit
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
REPAIR_LINE = re.compile(r"^hold_repair: (\S+) -> (\S+) (\S+) hold ([-+][0-9.]+) -> ([-+][0-9.]+) ns, "
                         r"setup ([-0-9.]+) -> ([-0-9.]+) ns, ")
COUNT_LINE = re.compile(r"^hold_repair: speed grade (\d), margin ([0-9.]+) ns, least delays, (\d+) arcs checked, "
                        r"(\d+) below margin, (\d+) repaired, (\d+) missed$")
MARGIN = 0.05

# The skew probe passes with the table's own figure, so the figure is raised
# to give the chain a deficit that only the repair can close.
FORCED_SKEW = {"8": "0.500", "7": "0.550"}


def primary_skew(grade="8"):
    for line in (ROOT / "flow" / "device_figures.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["primary_clock_skew", grade]:
            return fields[2]
    raise AssertionError(f"no primary clock skew for grade {grade}")


def figure_table(folder, grade, value, drop=False):
    lines = []
    for line in (ROOT / "flow" / "device_figures.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["primary_clock_skew", grade]:
            if drop:
                continue
            fields[2] = value
        lines.append("\t".join(fields))
    table = folder / f"figures-{grade}.tsv"
    table.write_text("\n".join(lines) + "\n")
    return table


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("netlist")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/skew_probe.v; synth_ecp5 -top skew_probe -json {work}/probe.json"],
                   check=True)
    return work / "probe.json"


def place_and_route(work, netlist, script, figures=None, lpf=PROBE / "hold_probe.lpf", speed="8", repair_speed="8"):
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"), HOLD_REPAIR_SPEED=repair_speed)
    if figures:
        environment["HOLD_REPAIR_FIGURES"] = str(figures)
    with open(work / "nextpnr.log", "w") as log:
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", speed,
                                 "--json", netlist, "--lpf", lpf, "--post-route", script,
                                 "--write", work / "routed.json",
                                 "--report", work / "report.json", "--detailed-timing-report"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    return result.returncode, (work / "nextpnr.log").read_text()


def summary(work, figures, speed="8", log="nextpnr.log", *extra):
    arguments = [sys.executable, str(ROOT / "tools" / "pnr_report.py"), "--stage", "route", "--ooc",
                 "--log", work / log, "--report", work / "report.json",
                 "--delays", work / "routed_delays.json", "--speed", speed, "--figures", figures, *extra]
    result = subprocess.run([str(item) for item in arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


def hold_row(output):
    for line in output.split("Hold, worst routed slack")[1].splitlines()[2:]:
        fields = line.split()
        if fields[:2] == ["global_clock", "global_clock"]:
            return float(fields[7]), fields[8]
    raise AssertionError(f"no hold row for global_clock in:\n{output}")


def repair_lines(log):
    repaired = [REPAIR_LINE.match(line) for line in log.splitlines()]
    counts = [COUNT_LINE.match(line) for line in log.splitlines()]
    return [match for match in repaired if match], [match for match in counts if match]


# ==== Forced deficit at grade 8 ===============================================

@pytest.fixture(scope="module")
def unrepaired(tmp_path_factory, netlist):
    work = tmp_path_factory.mktemp("unrepaired")
    status, _ = place_and_route(work, netlist, ROOT / "tools" / "routed_delays.py")
    assert status == 0
    return work, figure_table(work, "8", FORCED_SKEW["8"])


@pytest.fixture(scope="module")
def repaired(tmp_path_factory, netlist):
    work = tmp_path_factory.mktemp("repaired")
    figures = figure_table(work, "8", FORCED_SKEW["8"])
    status, log = place_and_route(work, netlist, ROOT / "flow" / "post_route.py", figures)
    return work, figures, status, log


def test_forced_deficit_fails_without_repair(unrepaired):
    work, figures = unrepaired
    status, output = summary(work, figures)
    assert status == 2, output
    slack, result = hold_row(output)
    assert result == "FAIL" and slack < 0, output


def test_forced_deficit_repaired(repaired):
    work, figures, status, log = repaired
    assert status == 0, log
    arcs, counts = repair_lines(log)
    assert len(counts) == 1, log
    grade, _, checked, below, done, missed = counts[0].groups()
    assert grade == "8" and int(done) == int(below) == len(arcs) >= 1 and missed == "0", log
    for arc in arcs:
        assert float(arc.group(4)) < MARGIN <= float(arc.group(5)), arc.group(0)
        assert float(arc.group(7)) > 0, arc.group(0)

    status, output = summary(work, figures)
    assert status == 0, output
    slack, result = hold_row(output)
    assert result == "PASS" and slack >= MARGIN - 0.005, output
    assert re.search(r"global_clock\s+[0-9.]+\s+10\.00\s+PASS", output), output


# At the table's own figure the chain passes at the largest pip delays but
# some arcs fall below the margin at the least delays, and only those are
# detoured.
def test_table_figure_repaired_at_least_delays(netlist, tmp_path):
    status, log = place_and_route(tmp_path, netlist, ROOT / "flow" / "post_route.py")
    assert status == 0, log
    arcs, counts = repair_lines(log)
    assert len(counts) == 1 and len(arcs) >= 1 and counts[0].group(5) == counts[0].group(4), log
    for arc in arcs:
        assert float(arc.group(4)) < MARGIN <= float(arc.group(5)), arc.group(0)

    figures = figure_table(tmp_path, "8", primary_skew())
    status, output = summary(tmp_path, figures)
    assert status == 0, output
    slack, result = hold_row(output)
    assert result == "PASS" and slack >= MARGIN - 0.005, output


def test_table_figure_passes_at_largest_delays(unrepaired):
    work, _ = unrepaired
    figures = figure_table(work, "8", primary_skew())
    status, output = summary(work, figures, "8", "nextpnr.log", "--largest-delays")
    assert status == 0, output
    assert hold_row(output)[0] >= MARGIN, output
    status, output = summary(work, figures)
    assert status == 0 and hold_row(output)[0] < MARGIN, output


# ==== Arc into I/O logic =======================================================

# The MOVE arc of the probe has about 1.3 ns of data arrival, so a skew figure
# of 1.2 ns leaves it short of hold. Without its detour the summary fails on
# that arc; with it every arc keeps the margin.
MOVE_SKEW = "1.200"
MOVE_ARC = "move_TRELLIS_FF_Q -> serial$tr_io$IOL.MOVE"


@pytest.fixture(scope="module")
def move_netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("move_netlist")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/move_probe.v; synth_ecp5 -top move_probe -json {work}/probe.json"],
                   check=True)
    return work / "probe.json"


def test_move_arc_fails_without_repair(move_netlist, tmp_path):
    status, log = place_and_route(tmp_path, move_netlist, ROOT / "tools" / "routed_delays.py",
                                  lpf=PROBE / "move_probe.lpf")
    assert status == 0, log
    figures = figure_table(tmp_path, "8", MOVE_SKEW)
    status, output = summary(tmp_path, figures)
    assert status == 2, output
    slack, result = hold_row(output)
    assert result == "FAIL" and slack < 0 and MOVE_ARC in output, output


def test_move_arc_repaired(move_netlist, tmp_path):
    figures = figure_table(tmp_path, "8", MOVE_SKEW)
    status, log = place_and_route(tmp_path, move_netlist, ROOT / "flow" / "post_route.py", figures,
                                  PROBE / "move_probe.lpf")
    assert status == 0, log
    arcs, counts = repair_lines(log)
    assert any(arc.group(2) == "serial$tr_io$IOL.MOVE" for arc in arcs), log
    assert len(counts) == 1 and int(counts[0].group(5)) == int(counts[0].group(4)) == len(arcs), log

    status, output = summary(tmp_path, figures)
    assert status == 0, output
    slack, result = hold_row(output)
    assert result == "PASS" and slack >= MARGIN - 0.005, output


# ==== Arc out of an input DDR ==================================================

# The link deskew registers its input DDR words on the link clock. With the
# figure raised by 0.25 ns the probe's IDDRX1F outputs fail hold into their
# capture registers, and the repair must detour arcs that start in I/O logic.
IDDR_SKEW = "0.600"


@pytest.fixture(scope="module")
def iddr_netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("iddr_netlist")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/iddr_probe.v; synth_ecp5 -top iddr_probe -json {work}/probe.json"],
                   check=True)
    return work / "probe.json"


def test_iddr_arcs_fail_without_repair(iddr_netlist, tmp_path):
    status, log = place_and_route(tmp_path, iddr_netlist, ROOT / "tools" / "routed_delays.py",
                                  lpf=PROBE / "move_probe.lpf")
    assert status == 0, log
    figures = figure_table(tmp_path, "8", IDDR_SKEW)
    status, output = summary(tmp_path, figures)
    assert status == 2 and "$tr_io$IOL -> captured_TRELLIS_FF_Q" in output, output


def test_iddr_arcs_repaired(iddr_netlist, tmp_path):
    figures = figure_table(tmp_path, "8", IDDR_SKEW)
    status, log = place_and_route(tmp_path, iddr_netlist, ROOT / "flow" / "post_route.py", figures,
                                  PROBE / "move_probe.lpf")
    assert status == 0, log
    arcs, counts = repair_lines(log)
    assert sum(arc.group(2).startswith("captured_TRELLIS_FF_Q") for arc in arcs) == 2, log
    assert len(counts) == 1 and counts[0].group(6) == "0", log

    status, output = summary(tmp_path, figures)
    assert status == 0, output
    slack, result = hold_row(output)
    assert result == "PASS" and slack >= MARGIN - 0.005, output


# ==== Arc into a distributed RAM ==============================================

# The write address and data of the RAM probe enter the RAMW cell of the
# RAM's slice. With the forced figure those arcs fail the summary at the RAM
# cells' write inputs, and the repair must detour them into RAMW.
@pytest.fixture(scope="module")
def ram_netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("ram_netlist")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/ram_probe.v; synth_ecp5 -top ram_probe -json {work}/probe.json"],
                   check=True)
    return work / "probe.json"


def test_ram_write_arcs_fail_without_repair(ram_netlist, tmp_path):
    status, log = place_and_route(tmp_path, ram_netlist, ROOT / "tools" / "routed_delays.py")
    assert status == 0, log
    figures = figure_table(tmp_path, "8", FORCED_SKEW["8"])
    status, output = summary(tmp_path, figures)
    assert status == 2 and "DPRAM_COMB" in output.split("Hold, worst")[1], output


def test_ram_write_arcs_repaired(ram_netlist, tmp_path):
    figures = figure_table(tmp_path, "8", FORCED_SKEW["8"])
    status, log = place_and_route(tmp_path, ram_netlist, ROOT / "flow" / "post_route.py", figures)
    assert status == 0, log
    arcs, counts = repair_lines(log)
    assert any("$RAMW_SLICE." in arc.group(2) for arc in arcs), log
    assert len(counts) == 1 and counts[0].group(6) == "0", log

    status, output = summary(tmp_path, figures)
    assert "DPRAM_COMB" not in "\n".join(line for line in output.split("Hold, worst")[1].splitlines()
                                         if line.startswith("      ")), output


# The repair and the summary must give an arc into RAMW the same slack. The
# summary takes every RAMW input into every write input of the RAM cells,
# with that input's own hold figure and the route inside the slice, so the
# least slack of the repair's RAMW arcs must equal the least slack of the
# summary's RAM write inputs on the same, still unrepaired, routes.
def test_ram_write_arcs_judged_as_in_summary(ram_netlist, tmp_path):
    unrepaired = tmp_path / "unrepaired"
    unrepaired.mkdir()
    status, log = place_and_route(unrepaired, ram_netlist, ROOT / "tools" / "routed_delays.py")
    assert status == 0, log
    figures = figure_table(tmp_path, "8", FORCED_SKEW["8"])

    sys.path.insert(0, str(ROOT / "tools"))
    import device_figures
    import pnr_report
    hold, lut_delay = pnr_report.hold_figures("8", None)
    table = device_figures.load(figures, "8", sorted(set(pnr_report.NETWORKS.values())))
    report = json.loads((unrepaired / "report.json").read_text())
    tree = json.loads((unrepaired / "routed_delays.json").read_text())
    worst, _, _ = pnr_report.read_hold(report, tree, hold, lut_delay, table, pnr_report.cell_delays("8", None))
    summary_slacks = [slack for _, failing, _ in worst.values() for slack, path in failing if "DPRAM_COMB" in path]
    assert summary_slacks, worst

    repaired = tmp_path / "repaired"
    repaired.mkdir()
    status, log = place_and_route(repaired, ram_netlist, ROOT / "flow" / "post_route.py", figures)
    assert status == 0, log
    arcs, _ = repair_lines(log)
    repair_slacks = [float(arc.group(4)) for arc in arcs if "$RAMW_SLICE." in arc.group(2)]
    assert repair_slacks, log
    assert abs(min(repair_slacks) - min(summary_slacks)) < 0.002, (min(repair_slacks), min(summary_slacks))


# ==== Arcs the repair cannot detour ============================================

# A period this short leaves less setup slack than the deficit, so no detour
# is allowed. nextpnr must still write its timing report, and the summary
# must list each arc left short as a miss and fail.
def test_no_detour_listed_as_miss(netlist, tmp_path):
    lpf = tmp_path / "fast.lpf"
    lpf.write_text((PROBE / "hold_probe.lpf").read_text().replace("10 MHz", "455 MHz"))
    figures = figure_table(tmp_path, "8", "1.000")
    _, log = place_and_route(tmp_path, netlist, ROOT / "flow" / "post_route.py", figures, lpf)
    assert "hold_repair: not repaired: " in log and "no detour of at least" in log, log
    assert "hold_repair: FAIL" not in log, log
    assert (tmp_path / "report.json").stat().st_size > 0 and (tmp_path / "routed.json").stat().st_size > 0
    _, counts = repair_lines(log)
    assert len(counts) == 1 and int(counts[0].group(6)) >= 1, log

    status, output = summary(tmp_path, figures)
    assert status == 2, output
    misses = [line for line in output.splitlines() if line.startswith("  missed  global_clock")]
    assert len(misses) == int(counts[0].group(6)), output
    assert hold_row(output)[1] == "FAIL", output


def test_miss_count_mismatch_fails(netlist, tmp_path):
    lpf = tmp_path / "fast.lpf"
    lpf.write_text((PROBE / "hold_probe.lpf").read_text().replace("10 MHz", "455 MHz"))
    figures = figure_table(tmp_path, "8", "1.000")
    _, log = place_and_route(tmp_path, netlist, ROOT / "flow" / "post_route.py", figures, lpf)
    damaged = "\n".join(line for line in log.splitlines() if not line.startswith("hold_repair: not repaired:"))
    (tmp_path / "damaged.log").write_text(damaged + "\n")
    status, output = summary(tmp_path, figures, "8", "damaged.log")
    assert status == 1 and "misses" in output, output


# ==== Re-timing at grade 7 ====================================================

# The same steps as make pnr-retime, on the unrepaired probe
def test_retimed_grade_7_repaired(unrepaired, tmp_path):
    work, _ = unrepaired
    figures = figure_table(tmp_path, "7", FORCED_SKEW["7"])
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(tmp_path / "routed_delays.json"),
                       HOLD_REPAIR_SPEED="7", HOLD_REPAIR_FIGURES=str(figures),
                       HOLD_REPAIR_ROUTED_LOG=str(work / "nextpnr.log"))
    with open(tmp_path / "retime-speed7.log", "w") as log:
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7",
                                 "--json", work / "routed.json", "--lpf", PROBE / "hold_probe.lpf",
                                 "--no-pack", "--no-place", "--pre-route", ROOT / "flow" / "release_globals.py",
                                 "--post-route", ROOT / "flow" / "post_route.py",
                                 "--report", tmp_path / "report.json", "--detailed-timing-report",
                                 "--textcfg", tmp_path / "top-speed7.config"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    log = (tmp_path / "retime-speed7.log").read_text()
    assert result.returncode == 0, log
    arcs, counts = repair_lines(log)
    assert len(counts) == 1 and counts[0].group(1) == "7" and len(arcs) >= 1, log
    assert (tmp_path / "top-speed7.config").stat().st_size > 0

    status, output = summary(tmp_path, figures, "7", "retime-speed7.log", "--routed-log", work / "nextpnr.log")
    assert status == 0, output
    slack, result = hold_row(output)
    assert result == "PASS" and slack >= MARGIN - 0.005, output
