# -----------------------------------------------------------------------------
# test_io_budget.py  I/O budgets from a routed pin design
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


def budget(delays, speed="8", figures=None):
    arguments = [sys.executable, str(ROOT / "tools" / "io_budget.py"), "--delays", str(delays), "--speed", speed]
    if figures:
        arguments += ["--figures", str(figures)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def summary(output):
    rows = {}
    for line in output.split("\nSummary\n")[1].splitlines():
        fields = line.rsplit(None, 2)
        if len(fields) == 3 and fields[2] in ("PASS", "FAIL"):
            rows[fields[0].strip()] = (fields[1], fields[2])
    return rows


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


def figures_with(tmp_path, before, after):
    text = (ROOT / "flow" / "device_figures.tsv").read_text()
    assert before in text
    table = tmp_path / "figures.tsv"
    table.write_text(text.replace(before, after))
    return table


# The trained receive eye closes only where the RX_CTL edge meets a rising
# sample; against a falling sample the RXC duty distortion takes the margin
def test_budget_from_routed_pins(routed):
    status, output = budget(routed / "routed_delays.json")
    assert status == 2, output
    rows = summary(output)
    assert rows["RGMII receive"][1] == "FAIL", output
    for name in ("RGMII transmit", "Link eye", "Link delay reach", "Link training window"):
        assert rows[name][1] == "PASS", output
    assert re.search(r"RXC pad to DCCA, routed\s+[0-9.]+ [0-9.]+\s+routed, trained out", output)
    assert re.search(r"data tap to edge, 64 taps, shortest tap\s+1\.280", output)
    assert re.search(r"eye left, edge on a rising sample\s+0\.[0-9]+\s+derived", output)
    assert re.search(r"eye left, edge on a falling sample\s+-0\.[0-9]+\s+derived", output)
    assert all(margin != "open" for margin, _ in rows.values()), output
    assert "published: ECP5 and ECP5-5G High-Speed I/O Interface" in output


def test_grade_7_budget(routed):
    status, output = budget(routed / "routed_delays.json", speed="7")
    assert status == 2, output
    rows = summary(output)
    assert "speed grade 7" in output and rows["RGMII receive"][1] == "FAIL" and rows["RGMII transmit"][1] == "PASS"
    assert re.search(r"eye left, edge on a rising sample\s+0\.[0-9]+\s+derived", output)


@pytest.mark.parametrize("speed", ["8", "7"])
def test_even_duty_receive_passes(routed, tmp_path, speed):
    table = figures_with(tmp_path, f"rgmii_duty_min\t{speed}\t0.450", f"rgmii_duty_min\t{speed}\t0.500")
    status, output = budget(routed / "routed_delays.json", speed=speed, figures=table)
    assert status == 0 and summary(output)["RGMII receive"][1] == "PASS", output


def test_skewed_receive_route_fails(routed, tmp_path):
    def change(pads):
        links = pads["rgmii_rxd[2]$tr_io"]["links"]
        for key in links:
            links[key] = [value + 0.4 for value in links[key]]
    table = figures_with(tmp_path, "rgmii_duty_min\t8\t0.450", "rgmii_duty_min\t8\t0.500")
    arguments = [sys.executable, str(ROOT / "tools" / "io_budget.py"), "--delays",
                 str(edited(routed, tmp_path, change)), "--speed", "8", "--figures", str(table)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    assert result.returncode == 2 and summary(result.stdout)["RGMII receive"][1] == "FAIL", result.stdout


def test_loaded_tap_fails(routed, tmp_path):
    def change(pads):
        for port in ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]:
            for settings in pads[f"{port}$tr_io"]["logic"].values():
                settings["DELAY.DEL_VALUE"] = "0101000"
    status, output = budget(edited(routed, tmp_path, change))
    assert status == 1 and "load tap 40" in output, output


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
    assert status == 2 and summary(output)["RGMII transmit"][1] == "FAIL", output


def test_missing_speed_grade_fails(routed):
    status, output = budget(routed / "routed_delays.json", speed="9")
    assert status == 1 and "speed grade 9" in output


@pytest.mark.parametrize("before, after, message", [
    ("gddrx2_rx_setup\t8\t", "gddrx2_rx_setup\t6\t", "no figure gddrx2_rx_setup"),
    ("phy_tx_hold\t8\t1.000", "phy_tx_hold\t8\t1.0 ns", "is not a number"),
    ("front_end_jitter\t8\t0.200\tassumed\t", "front_end_jitter\t8\t0.200\tassumed", "5 tab-separated"),
])
def test_bad_figure_fails(routed, tmp_path, before, after, message):
    text = (ROOT / "flow" / "device_figures.tsv").read_text()
    assert before in text
    table = tmp_path / "figures.tsv"
    table.write_text(text.replace(before, after, 1))
    status, output = budget(routed / "routed_delays.json", figures=table)
    assert status == 1 and message in output, output
