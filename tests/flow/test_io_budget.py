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
NETS = ("rxc_delayed",)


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
             if re.search(r'(?:COMP|PORT) "(?:' + "|".join(PORTS) + ')|NET "(?:' + "|".join(NETS) + ')"', line)]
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


# The router's own RXC route can differ from the locked one, so the receive
# cases take the delays of the locked route of the release run at each grade
# for the route from the delay cell to the DCCA
LOCKED_RXC = {"8": (1.874, 1.998), "7": (1.951, 2.231)}


def locked(routed, tmp_path, speed):
    def change(pads):
        routes = pads["rgmii_rxc$tr_io"]["clock_out"]
        for key in routes:
            routes[key] = list(LOCKED_RXC[speed])
    return edited(routed, tmp_path, change)


def test_budget_from_routed_pins(routed, tmp_path):
    status, output = budget(locked(routed, tmp_path, "8"))
    assert status == 0, output
    rows = summary(output)
    for name in ("RGMII receive", "RGMII transmit", "Link eye", "Link delay reach", "Link training window"):
        assert rows[name][1] == "PASS", output
    assert re.search(r"RXC delay cell, taps\s+127\s+routed", output)
    assert re.search(r"RXC pad to DCCA through the delay cell, routed\s+1\.924 2\.048\s+routed", output)
    assert re.search(r"sample offset at probe tap 0, RXC taps apart\s+3\.025 4\.847\s+derived", output)
    assert re.search(r"charged to each pin's own sample\s+0\.503\s+derived", output)
    assert re.search(r"search frames, at most\s+17\s+emulated", output)
    for case in ("rising edge, eye above", "falling edge, eye below", "falling edge, SFD edge below",
                 "SFD edge alone", "no edge"):
        assert re.search(rf"eye left, {case}\s+0\.[0-9]+\s+emulated", output), output
    assert all(margin != "open" for margin, _ in rows.values()), output
    assert "published: ECP5 and ECP5-5G High-Speed I/O Interface" in output


# With RXC delayed and the SFD observed, the eye at grade 7 has room
def test_grade_7_budget(routed, tmp_path):
    status, output = budget(locked(routed, tmp_path, "7"), speed="7")
    assert status == 0, output
    rows = summary(output)
    assert "speed grade 7" in output and rows["RGMII receive"][1] == "PASS" and rows["RGMII transmit"][1] == "PASS"
    assert re.search(r"eye left, no edge\s+0\.2[0-9]+\s+emulated", output), output


@pytest.mark.parametrize("speed", ["8", "7"])
def test_even_duty_receive_passes(routed, tmp_path, speed):
    table = figures_with(tmp_path, f"rgmii_duty_min\t{speed}\t0.450", f"rgmii_duty_min\t{speed}\t0.500")
    status, output = budget(locked(routed, tmp_path, speed), speed=speed, figures=table)
    assert summary(output)["RGMII receive"][1] == "PASS", output


@pytest.mark.parametrize("before, after", [
    ("rgmii_duty_min\t8\t0.450", "rgmii_duty_min\t8\t0.420"),
    ("rx_network_range\t8\t0.300", "rx_network_range\t8\t0.600"),
    ("phy_rx_pin_skew\t8\t0.250", "phy_rx_pin_skew\t8\t0.550"),
])
def test_receive_limits_fail(routed, tmp_path, before, after):
    status, output = budget(locked(routed, tmp_path, "8"), figures=figures_with(tmp_path, before, after))
    assert status == 2 and summary(output)["RGMII receive"][1] == "FAIL", output


# ---- receive training emulation ---------------------------------------------

sys.path.insert(0, str(ROOT / "tools"))
import io_budget  # noqa: E402
import io_rx_reach  # noqa: E402


@pytest.mark.parametrize("sample, high, margin", [
    (1.0, 4.4, 1.0),
    (3.0, 3.6, 0.6),
    (6.0, 3.6, 1.6),
    (7.5, 4.0, 0.5),
    (4.0, 4.4, -0.4),
    (-0.3, 4.0, 0.3),
])
def test_sample_margin(sample, high, margin):
    assert io_budget.sample_margin(sample, high, 8.0) == pytest.approx(margin)


# Taps the capture bench locks to at 25 ps taps (insertion less 0.5 ns)
@pytest.mark.parametrize("start, high, kind, taps", [
    (2.3, 3.6, "rising", [27]),
    (4.3, 3.6, "none", [87]),
    (4.3, 4.4, "falling", [115]),
    (6.5, 4.4, "falling", [29]),
    (6.5, 3.6, "falling", [127]),
])
def test_training_placement(start, high, kind, taps):
    assert io_rx_reach.release_training(start, high, 0.025, 8.0) == (taps, kind)


# A falling-sample edge at the top of the grade 8 insertion, 45 % high time
# and the shortest tap: the 72-tap offset of 13f8d37 keeps less of the eye
# than grade 8 charges to each side
def test_falling_edge_offset(monkeypatch):
    side = 0.902
    used, kind = io_rx_reach.release_training(4.8, 3.6, 0.020, 8.0)
    assert kind == "falling" and used == [107]
    assert min(io_budget.sample_margin(4.8 - data * 0.020, 3.6, 8.0) for data in used) >= side
    monkeypatch.setattr(io_rx_reach, "RELEASE_FALL_OFFSET", 72)
    used, _ = io_rx_reach.release_training(4.8, 3.6, 0.020, 8.0)
    assert min(io_budget.sample_margin(4.8 - data * 0.020, 3.6, 8.0) for data in used) < side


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


def test_missing_clock_delay_fails(routed, tmp_path):
    copy = edited(routed, tmp_path, lambda pads: pads["rgmii_rxc$tr_io"].pop("clock_out"))
    status, output = budget(copy)
    assert status == 1 and "no route from the RXC delay cell" in output, output


def test_unrouted_clock_delay_fails(routed, tmp_path):
    def change(pads):
        routes = pads["rgmii_rxc$tr_io"]["clock_out"]
        for key in routes:
            routes[key] = None
    status, output = budget(edited(routed, tmp_path, change))
    assert status == 1 and "was not traced" in output, output


@pytest.mark.parametrize("value, taps", [("1100100", 100), ("0000000", 0)])
def test_clock_delay_tap_fails(routed, tmp_path, value, taps):
    def change(pads):
        for settings in pads["rgmii_rxc$tr_io"]["logic"].values():
            settings["DELAY.DEL_VALUE"] = value
    status, output = budget(edited(routed, tmp_path, change))
    assert status == 1 and f"RXC delay cell loads tap {taps}, expected 127" in output, output


def test_clock_delay_figure_is_assumed(routed, tmp_path):
    status, output = budget(locked(routed, tmp_path, "8"))
    assert re.search(r"delay cell tap 0 against a data DELAYF\s+0\.000\s+assumed", output), output
    assert re.search(r"rx_clock_delay_tap\s+0\.000\s+assumed: RXC DELAYG", output), output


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


# ---- receive reach ------------------------------------------------------------

GRADE_7_SKEW = 0.469
GRADE_7_OWN  = 0.569


def pin_margin(shifted, data, tap, high, skew):
    pins = (max(-GRADE_7_SKEW, skew - GRADE_7_SKEW), min(GRADE_7_SKEW, skew + GRADE_7_SKEW), skew, 0.0)
    return min(io_budget.sample_margin(shifted + pin - data * tap, high, 8.0) for pin in pins)


# The release rule's worst case at grade 7: 5.38 ns, 45 % high time, 20 ps taps
@pytest.mark.parametrize("skew", [-GRADE_7_SKEW, 0.0, GRADE_7_SKEW])
def test_reach_closes_grade_7_corner(skew):
    used, _ = io_rx_reach.release_training(5.38, 3.6, 0.020, 8.0)
    assert min(io_budget.sample_margin(5.38 - data * 0.020, 3.6, 8.0) for data in used) < 1.038
    shifted = 5.38 + io_rx_reach.RX_CLOCK_TAPS * 0.020
    data, _, _, frames = io_rx_reach.sfd_training(shifted, 3.6, 0.020, skew, 8.0)
    assert pin_margin(shifted, data, 0.020, 3.6, skew) >= GRADE_7_OWN
    assert frames <= 18


# Offsets at 25 ps taps with RXC delayed, and where the rule puts the data
@pytest.mark.parametrize("shifted, high, placed", [
    (8.31, 4.0, (85, "control", "rising edge, eye above")),
    (6.91, 3.6, (29, "control", "falling edge, eye below")),
    (6.61, 4.4, (17, "sfd", "falling edge, SFD edge below")),
    (7.51, 4.4, (53, "sfd", "SFD edge alone")),
    (7.61, 4.0, (64, "none", "no edge")),
])
def test_reach_placement(shifted, high, placed):
    data, anchor, case, _ = io_rx_reach.sfd_training(shifted, high, 0.025, 0.0, 8.0)
    assert (data, anchor, case) == placed
    assert pin_margin(shifted, data, 0.025, high, 0.0) >= GRADE_7_OWN


# Over a whole RXC period, beyond the pin plan, every placement at 25 ps
# taps keeps the sample clear of the data edges of every pin
@pytest.mark.parametrize("high", [3.6, 4.0, 4.4])
def test_search_whole_period(high):
    worst = 8.0
    for step in range(400):
        start = step * 0.02
        shifted = start + io_budget.RX_CLOCK_TAPS * 0.025
        for skew in (-0.4, 0.0, 0.4):
            state = io_budget.rx_search(shifted, high, 0.025, skew, 8.0)
            assert state.frames <= 17
            worst = min(worst, min(io_budget.sample_margin(shifted + pin - state.data * 0.025, high, 8.0)
                                   for pin in (0.0, skew)))
    assert worst >= 0.55


# A falling edge near tap 0 puts the data above it, past the span between the eyes
def test_search_falling_edge_near_bottom():
    state = io_budget.rx_search(1.3 + 127 * 0.025, 3.6, 0.025, 0.0, 8.0)
    assert state.case == "falling edge, eye above" and state.data == 95 and not state.probe_above


# An edge met by the sweep keeps the data tap where the search put it
def test_tracking_keeps_data_at_sweep_edge():
    from types import SimpleNamespace
    state = SimpleNamespace(data=40, probe=40, edge_seen=False, offset=0, probe_above=True, eye=0)

    # RX_CTL falls 60 taps above the data: the probe sweeps up to it
    shifted = 4.4 + 100 * 0.025
    used = io_budget.rx_tracking(shifted, 3.6, 0.025, 8.0, state)
    assert used == [40]


# A rising RX_CTL edge just below the given tap, at 0.025 ns taps
def rising_edge_at(edge):
    return edge * 0.025 - 0.001


# Held at tap 127, 32 taps short of its place, the data is loaded across to
# tap 0 below the edge
def test_tracking_loads_across_at_top():
    from types import SimpleNamespace
    state = SimpleNamespace(data=127, probe=100, edge_seen=True, offset=58, probe_above=False, eye=1)
    used = io_budget.rx_tracking(rising_edge_at(100), 4.0, 0.025, 8.0, state)
    assert used == [127]
    state.offset = 59
    used = io_budget.rx_tracking(rising_edge_at(100), 4.0, 0.025, 8.0, state)
    assert used == [0, 127]


# Held at tap 0, the data moves across to 72 taps above the edge
def test_tracking_moves_across_at_bottom():
    from types import SimpleNamespace
    state = SimpleNamespace(data=0, probe=39, edge_seen=True, offset=70, probe_above=True, eye=0)
    used = io_budget.rx_tracking(rising_edge_at(40), 4.0, 0.025, 8.0, state)
    assert used == [0]
    state.offset = 71
    used = io_budget.rx_tracking(rising_edge_at(40), 4.0, 0.025, 8.0, state)
    assert used == [0, 112]


# The reach reads routed delays of the release, whose RXC pad drove the DCCA
def release_form(routed, tmp_path, speed):
    def change(pads):
        pad = pads["rgmii_rxc$tr_io"]
        pad.pop("clock_out")
        pad["links"] = {"rgmii_rxc$tr_io.O -> u_rxc_buffer.CLKI": list(LOCKED_RXC[speed])}
        pad["logic"] = {}
    return edited(routed, tmp_path, change)


def reach_inputs(routed, tmp_path):
    arguments = ["--release", "3e9be28a108e", "--commit", "test", "--out", str(tmp_path / "record.md")]
    for speed in ("8", "7"):
        folder = tmp_path / f"speed{speed}"
        folder.mkdir()
        arguments += ["--delays", speed, str(release_form(routed, folder, speed))]
        (folder / "route.json").write_text(json.dumps({
            "bel": "X107/Y95/SIOLOGICA", "pad_bel": "X107/Y95/PIOA", "del_value": "1111111",
            "buffer_bel": "X67/Y95/BDCC0",
            "route": [1.874, 1.998, 17]}))
        (folder / "probe.log").write_text(
            "Info: Max frequency for clock 'clk_eth_rx': 705.22 MHz (PASS at 12.00 MHz)\n")
    return arguments


def reach(arguments):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "io_rx_reach.py")] + arguments,
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def probes(tmp_path):
    arguments = []
    for speed in ("8", "7"):
        arguments += ["--probe", speed, str(tmp_path / f"speed{speed}" / "route.json"),
                      str(tmp_path / f"speed{speed}" / "probe.log")]
    return arguments


def test_reach_without_probe_fails(routed, tmp_path):
    status, output = reach(reach_inputs(routed, tmp_path))
    assert status == 1 and "no delay cell route for speed grade 8, 7" in output, output


@pytest.mark.parametrize("field, value, message", [
    ("del_value", "0000000", "delay cell loads tap 0"),
    ("route", None, "not routed to the buffer"),
    ("bel", "X105/Y95/SIOLOGICA", "not in the RXC pad's tile"),
    ("buffer_bel", "X67/Y95/BDCC1", "not at the site that fix_rxc_route.py locks"),
])
def test_reach_bad_probe_fails(routed, tmp_path, field, value, message):
    arguments = reach_inputs(routed, tmp_path)
    route = tmp_path / "speed7" / "route.json"
    record = json.loads(route.read_text())
    record[field] = value
    route.write_text(json.dumps(record))
    status, output = reach(arguments + probes(tmp_path))
    assert status == 1 and message in output, output


def test_reach_probe_log_without_clock_fails(routed, tmp_path):
    arguments = reach_inputs(routed, tmp_path)
    (tmp_path / "speed8" / "probe.log").write_text("Info: Routing complete.\n")
    status, output = reach(arguments + probes(tmp_path))
    assert status == 1 and "no Fmax line for clk_eth_rx" in output, output


def test_reach_one_grade_fails(routed, tmp_path):
    arguments = reach_inputs(routed, tmp_path)
    arguments[arguments.index("7")] = "9"
    status, output = reach(arguments + probes(tmp_path))
    assert status == 1 and "grades 8 and 7" in output, output
