# -----------------------------------------------------------------------------
# test_io_budget.py  RGMII budget from a routed pin design
# -----------------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PORTS = ("clk_osc_25", "rgmii_", "mdc")


def budget(delays, speed="8"):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "io_budget.py"), "--delays", str(delays),
                             "--speed", speed], capture_output=True, text=True)
    return result.returncode, result.stdout


# The RXC route is left to the router here, because the pre-route search takes a minute
@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    work = tmp_path_factory.mktemp("rgmii")
    lines = [line for line in (ROOT / "constraints" / "shamisen_ta.lpf").read_text().splitlines(keepends=True)
             if re.search(r'(?:COMP|PORT) "(?:' + "|".join(PORTS) + ')', line)]
    (work / "probe.lpf").write_text("".join(lines))
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {ROOT}/rtl/rgmii_rx.v {ROOT}/rtl/rgmii_tx.v "
                    f"{ROOT}/tests/cases/hold/rgmii_probe.v; "
                    f"synth_ecp5 -top rgmii_probe -json {work}/probe.json"], check=True)
    environment = dict(os.environ, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"))
    with open(work / "nextpnr.log", "w") as log:
        subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
                        "--json", work / "probe.json", "--lpf", work / "probe.lpf",
                        "--post-route", ROOT / "tools" / "routed_delays.py"],
                       stdout=log, stderr=subprocess.STDOUT, env=environment, check=True)
    return work


def edited(routed, tmp_path, change):
    delays = json.loads((routed / "routed_delays.json").read_text())
    change(delays["pads"])
    copy = tmp_path / "routed_delays.json"
    copy.write_text(json.dumps(delays))
    return copy


def test_budget_from_routed_pins(routed):
    status, output = budget(routed / "routed_delays.json")
    assert status == 0, output
    assert re.search(r"G - D from -?[0-9.]+ to -?[0-9.]+ ns", output)
    assert output.count("PASS") == 2
    assert re.search(r"input delay taps\s+40$", output, re.MULTILINE)


def test_missing_pad_fails(routed, tmp_path):
    copy = edited(routed, tmp_path, lambda pads: pads.pop("rgmii_txd[2]$tr_io"))
    status, output = budget(copy)
    assert status == 1 and "rgmii_txd[2]" in output


def test_unequal_input_delay_fails(routed, tmp_path):
    def change(pads):
        for settings in pads["rgmii_rxd[1]$tr_io"]["logic"].values():
            settings["DELAY.DEL_VALUE"] = "0101001"
    status, output = budget(edited(routed, tmp_path, change))
    assert status == 1 and "different input delays" in output


def test_skewed_transmit_route_fails(routed, tmp_path):
    def change(pads):
        links = pads["rgmii_txd[0]$tr_io"]["links"]
        for key in links:
            links[key] = [value + 0.4 for value in links[key]]
    status, output = budget(edited(routed, tmp_path, change))
    assert status == 2 and "FAIL" in output


def test_missing_speed_grade_fails(routed):
    status, output = budget(routed / "routed_delays.json", speed="9")
    assert status == 1 and "speed grade 9" in output
