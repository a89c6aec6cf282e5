# -----------------------------------------------------------------------------
# test_retime.py  Re-timing at the routed grade gives the routed timing
# -----------------------------------------------------------------------------

import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PROBE = ROOT / "tests" / "cases" / "identity"
LPF = PROBE / "identity_probe.lpf"
IDENTITY = {"SOURCE_COMMIT": "0badc0de", "SOURCE_DIRTY": "0"}


def nextpnr(work, name, arguments, **environment):
    settings = dict(os.environ, ROUTED_DELAYS_OUT=str(work / f"{name}-delays.json"), HOLD_REPAIR_SPEED="8",
                    **IDENTITY, **environment)
    log = open(work / f"{name}.log", "w")
    return subprocess.Popen(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--lpf", LPF,
                             "--post-route", ROOT / "flow" / "post_route.py",
                             "--report", work / f"{name}-report.json", "--detailed-timing-report", *arguments],
                            stdout=log, stderr=subprocess.STDOUT, env=settings, cwd=ROOT), log


def finish(work, name, process, log):
    status = process.wait(timeout=900)
    log.close()
    return status, (work / f"{name}.log").read_text()


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    work = tmp_path_factory.mktemp("retime")
    sources = " ".join(str(path) for path in sorted((ROOT / "rtl").glob("*.v")))
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog -defer {sources} {PROBE}/identity_probe.v; "
                    f"synth_ecp5 -nowidelut -top identity_probe -json {work}/probe.json"],
                   check=True, cwd=ROOT)
    status, log = finish(work, "routed", *nextpnr(work, "routed", ["--json", work / "probe.json", "--seed", "1",
                                                                    "--write", work / "routed.json"]))
    assert status == 0, log

    # The re-timing of make pnr-retime, the earlier unpacked load, and a
    # netlist that was not the routed one
    other = work / "other.json"
    netlist = json.loads((work / "probe.json").read_text())
    cells = netlist["modules"]["identity_probe"]["cells"]
    del cells[sorted(name for name in cells if name.endswith("g_identity[0].lut"))[0]]
    other.write_text(json.dumps(netlist))
    started = {
        "repacked": nextpnr(work, "repacked", ["--json", work / "probe.json", "--no-place",
                                               "--pre-route", ROOT / "flow" / "restore_routed.py"],
                            ROUTED_JSON=str(work / "routed.json")),
        "unpacked": nextpnr(work, "unpacked", ["--json", work / "routed.json", "--no-pack", "--no-place",
                                               "--pre-route", ROOT / "flow" / "release_globals.py"]),
        "other": nextpnr(work, "other", ["--json", other, "--no-place",
                                         "--pre-route", ROOT / "flow" / "restore_routed.py"],
                         ROUTED_JSON=str(work / "routed.json")),
    }
    results = {name: finish(work, name, *started[name]) for name in started}
    return work, results


def arrivals(path):
    report = json.loads(path.read_text())
    times = {}
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            times[(net["net"], endpoint["cell"], endpoint["port"])] = endpoint["delay"]
    return report["fmax"], times


def test_repacked_timing_equals_routed(runs):
    work, results = runs
    status, log = results["repacked"]
    assert status == 0, log
    assert "restore_routed: " in log and "Routing 0 arcs." in log, log
    routed_fmax, routed_times = arrivals(work / "routed-report.json")
    fmax, times = arrivals(work / "repacked-report.json")
    assert {clock: entry["achieved"] for clock, entry in fmax.items()} == \
        {clock: entry["achieved"] for clock, entry in routed_fmax.items()}
    assert len(times) > 500 and times == routed_times


def test_unpacked_load_times_carry_halves_again(runs):
    work, results = runs
    status, log = results["unpacked"]
    assert status == 0, log
    _, routed_times = arrivals(work / "routed-report.json")
    _, times = arrivals(work / "unpacked-report.json")
    later = [key for key in routed_times if times[key][1] > routed_times[key][1] + 0.001]
    earlier = [key for key in routed_times if times[key][1] < routed_times[key][1] - 0.001]
    assert later and not earlier


def test_other_netlist_refused(runs):
    _, results = runs
    status, log = results["other"]
    assert status != 0
    assert "restore_routed: FAIL: netlist differs from the routed run: 1 cells missing" in log, log
