# -----------------------------------------------------------------------------
# test_hold_move.py  Register moves for arcs short of hold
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
MARGIN = 0.05
COUNT_LINE = re.compile(r"^hold_repair: speed grade (\d), margin ([0-9.]+) ns, least delays, (\d+) arcs checked, "
                        r"(\d+) below margin, (\d+) repaired, (\d+) missed$")
MOVE_LINE = re.compile(r"^hold_move: (\S+) -> (\S+) (\S+) hold ([-+][0-9.]+) -> ([-+][0-9.]+) ns, (capture|launch) "
                       r"(\S+) moved X(\d+)/Y(\d+) to X(\d+)/Y(\d+), setup through it ([-0-9.]+) -> ([-0-9.]+) ns$")

# The chain of the skew probe passes at the table's figure, so the figure is
# raised until every chain arc is short, and the detours are left out so that
# only moves can repair them.
FORCED_SKEW = "0.450"


def figure_table(folder, value):
    lines = []
    for line in (ROOT / "flow" / "device_figures.tsv").read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["primary_clock_skew", "8"]:
            fields[2] = value
        lines.append("\t".join(fields))
    table = folder / "figures.tsv"
    table.write_text("\n".join(lines) + "\n")
    return table


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("netlist")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {PROBE}/skew_probe.v; synth_ecp5 -top skew_probe -json {work}/probe.json"],
                   check=True)
    return work / "probe.json"


def place_and_route(work, netlist, figures, script=ROOT / "flow" / "post_route.py", lpf=PROBE / "hold_probe.lpf",
                    steps="move"):
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"), HOLD_REPAIR_SPEED="8",
                       HOLD_REPAIR_FIGURES=str(figures), HOLD_REPAIR_STEPS=steps)
    with open(work / "nextpnr.log", "w") as log:
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                                 "--json", netlist, "--lpf", lpf, "--post-route", script,
                                 "--write", work / "routed.json",
                                 "--report", work / "report.json", "--detailed-timing-report"],
                                stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    return result.returncode, (work / "nextpnr.log").read_text()


def summary(work, figures):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "pnr_report.py"), "--stage", "route", "--ooc",
                             "--log", str(work / "nextpnr.log"), "--report", str(work / "report.json"),
                             "--delays", str(work / "routed_delays.json"), "--speed", "8",
                             "--figures", str(figures)], capture_output=True, text=True)
    return result.returncode, result.stdout


def hold_row(output):
    for line in output.split("Hold, worst routed slack")[1].splitlines()[2:]:
        fields = line.split()
        if fields[:2] == ["global_clock", "global_clock"]:
            return float(fields[7]), fields[8]
    raise AssertionError(f"no hold row in:\n{output}")


# Every flop of a tile half must share clock, LSR and clock enable
def control_conflicts(routed):
    design = json.loads(routed.read_text())
    top = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")][0]
    halves = {}
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bel = cell["attributes"]["NEXTPNR_BEL"]
        tile, _, site = bel.rpartition("/")
        half = (tile, site[5] in "AB")
        controls = tuple(tuple(cell["connections"].get(port, [])) for port in ("CLK", "LSR", "CE"))
        halves.setdefault(half, set()).add(controls)
    return [half for half, found in halves.items() if len(found) > 1]


# ==== Moves alone on a forced deficit ==========================================

@pytest.fixture(scope="module")
def baseline(tmp_path_factory, netlist):
    work = tmp_path_factory.mktemp("baseline")
    figures = figure_table(work, FORCED_SKEW)
    status, log = place_and_route(work, netlist, figures, steps="none")
    return work, figures, status, log


@pytest.fixture(scope="module")
def moved(tmp_path_factory, netlist):
    work = tmp_path_factory.mktemp("moved")
    figures = figure_table(work, FORCED_SKEW)
    status, log = place_and_route(work, netlist, figures)
    return work, figures, status, log


def test_forced_deficit_fails_without_repair(baseline):
    work, figures, status, log = baseline
    assert status == 0, log
    assert "hold_move:" not in log.replace("hold_move: 0 arcs", ""), log
    status, output = summary(work, figures)
    assert status == 2 and hold_row(output)[1] == "FAIL", output


def test_moves_repair_every_arc(moved):
    work, figures, status, log = moved
    assert status == 0, log
    moves = [MOVE_LINE.match(line) for line in log.splitlines()]
    moves = [match for match in moves if match]
    counts = [COUNT_LINE.match(line) for line in log.splitlines() if COUNT_LINE.match(line)]
    assert moves and len(counts) == 1, log
    assert int(counts[0].group(6)) == 0 and int(counts[0].group(5)) == len(moves), log
    for move in moves:
        assert float(move.group(4)) < MARGIN <= float(move.group(5)), move.group(0)
        assert (move.group(8), move.group(9)) != (move.group(10), move.group(11)), move.group(0)

    status, output = summary(work, figures)
    assert status == 0, output
    slack, result = hold_row(output)
    assert result == "PASS" and slack >= MARGIN - 0.005, output
    assert f"{len(moves)} of the repaired arcs by moving a register" in output, output


def test_moved_flops_share_their_controls(moved):
    work, _, status, _ = moved
    assert status == 0
    assert control_conflicts(work / "routed.json") == []


# ==== A move that costs setup ==================================================

# At 800 MHz, with the forced figure charged to setup as well, the paths
# through each chain flop keep little more setup slack than the guard, and
# every tile added by a move takes more than that. Each move is undone for
# setup and the arcs stay listed as misses.
def test_move_that_breaks_setup_is_undone(netlist, tmp_path):
    lpf = tmp_path / "fast.lpf"
    lpf.write_text((PROBE / "hold_probe.lpf").read_text().replace("10 MHz", "800 MHz"))
    figures = figure_table(tmp_path, FORCED_SKEW)
    status, log = place_and_route(tmp_path, netlist, figures, lpf=lpf)
    assert "hold_repair: FAIL" not in log, log
    assert not [line for line in log.splitlines() if MOVE_LINE.match(line)], log
    misses = [line for line in log.splitlines() if line.startswith("hold_repair: not repaired:")]
    assert misses and all("setup" in line.split("; ")[-1] for line in misses), log

    status, output = summary(tmp_path, figures)
    assert status == 2 and "missed  global_clock" in output, output
    assert re.search(r"global_clock\s+[0-9.]+\s+800\.00\s+PASS", output), output


# ==== Sites with other controls ===============================================

# Run inside nextpnr after routing: one chain flop's tile half is given
# another LSR net, then another clock net, and a free site in that half must
# be refused for a second chain flop each time, and taken once it matches.
SITE_SCRIPT = """
import os
from pathlib import Path
import sys
root = Path(os.environ["PROJECT_ROOT"])
sys.path.insert(0, str(root / "tools"))
for script in ("tools/routed_delays.py", "flow/hold_repair.py", "flow/hold_move.py"):
    exec(compile((root / script).read_text(), str(root / script), "exec"))

flops = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flops.append(name)
flops.sort()
mover, holder = ctx.cells[flops[0]], ctx.cells[flops[1]]
place = ctx.getBelLocation(holder.bel)
half = [bel for bel in flop_tiles[(place.x, place.y)]
        if ctx.getBelLocation(bel).z // 16 == place.z // 16 and ctx.checkBelAvail(bel)]
print("site_test: free sites =", len(half))
site = half[0]
print("site_test: same controls =", site_refusal(mover, site))

ctx.createNet("other_net")
ctx.connectPort("other_net", holder.name, "LSR")
print("site_test: other LSR =", site_refusal(mover, site))
ctx.disconnectPort(holder.name, "LSR")

clock = port_net(holder, "CLK").name
ctx.disconnectPort(holder.name, "CLK")
ctx.connectPort("other_net", holder.name, "CLK")
print("site_test: other clock =", site_refusal(mover, site))
ctx.disconnectPort(holder.name, "CLK")
ctx.connectPort(clock, holder.name, "CLK")
print("site_test: restored =", site_refusal(mover, site))
"""


def test_site_with_other_clock_or_lsr_refused(netlist, tmp_path):
    script = tmp_path / "site_test.py"
    script.write_text(SITE_SCRIPT)
    figures = figure_table(tmp_path, FORCED_SKEW)
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(tmp_path / "routed_delays.json"), HOLD_REPAIR_SPEED="8",
                       HOLD_REPAIR_FIGURES=str(figures), HOLD_REPAIR_STEPS="none", PROJECT_ROOT=str(ROOT))
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                             "--json", netlist, "--lpf", PROBE / "hold_probe.lpf", "--post-route", script],
                            capture_output=True, text=True, env=environment, cwd=ROOT)
    log = result.stdout + result.stderr
    assert result.returncode == 0, log
    found = dict(re.findall(r"^site_test: (.+?) = (.+)$", log, re.MULTILINE))
    assert int(found["free sites"]) >= 1, log
    assert found["same controls"] == "None" and found["restored"] == "None", log
    assert "other clock, LSR or clock enable" in found["other LSR"], log
    assert "other clock, LSR or clock enable" in found["other clock"], log
