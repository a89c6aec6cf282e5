# -----------------------------------------------------------------------------
# test_check.py  Top-level checker on built and damaged frame logs
# -----------------------------------------------------------------------------

import json
import os
import struct
import sys

import pytest

from model import hostproto as hp
from model import scenario

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from tb.top.check import Checker  # noqa: E402


@pytest.fixture()
def run(tmp_path):
    """A case work folder with a frame log that holds exactly the expected frames."""
    case = scenario.load_case(os.path.join(ROOT, "tests", "cases", "top", "short_stalls.toml"))
    built = scenario.Scenario(case)
    built.build()
    built.write(str(tmp_path))
    with open(tmp_path / "expected.json") as handle:
        expected = json.load(handle)

    frames = []
    for request in expected["responses"]:
        entries = [hp.Entry(item["op"], item["address"], item["data"] or 0, item["status"])
                   for item in request["entries"]]
        payload = hp.response_payload(request["sequence"], entries)
        late = request["sequence"] > expected["program_requests"]
        frames.append((expected["end_ns"] - 1000.0 if late else 40000.0 + 10000.0 * request["sequence"], payload))
    reports = [bytes.fromhex(item["report"]) for item in expected["reports"]]
    for batch, start in enumerate(range(0, len(reports), 3)):
        chunk = reports[start:start + 3]
        payload = struct.pack(">BBHHH", hp.MSG_REPORTS, 0, batch, len(chunk), 0) + b"".join(chunk)
        deadline = min(item["deadline_ns"] for item in expected["reports"][start:start + 3])
        frames.append((deadline - 1000.0, payload))
    return tmp_path, expected, frames


def write_log(path, frames, ended=True, engine=scenario.ENGINE_MAC):
    with open(path / "tb_frames.txt", "w") as handle:
        for time_ns, payload in frames:
            raw = hp.ethernet_frame(scenario.HOST_MAC, engine, payload)
            handle.write(f"frame {time_ns * 1000.0:.0f} 0 {raw.hex()}\n")
        if ended:
            handle.write("ports rx_fifo_write 2000 0\nports report_fifo_read 1500 0\n")
            handle.write("end 0 0 0 0 0\n")


def verdict(path):
    checker = Checker(str(path))
    checker.check()
    return checker.failures


def test_clean_log_passes(run):
    path, _, frames = run
    write_log(path, frames)
    assert verdict(path) == []


def test_changed_report_field_is_named(run):
    path, expected, frames = run
    time_ns, payload = frames[-1]
    damaged = bytearray(payload)
    damaged[8 + 11] ^= 0x40          # word 2, SINR low byte of the first report
    frames[-1] = (time_ns, bytes(damaged))
    write_log(path, frames)
    failures = verdict(path)
    assert len(failures) == 1 and "field sinr" in failures[0] and "estimator" in failures[0]


def test_missing_and_extra_reports(run):
    path, expected, frames = run
    time_ns, payload = frames[-1]
    damaged = bytearray(payload)
    damaged[8] ^= 0x80               # user number of the first report
    frames[-1] = (time_ns, bytes(damaged))
    write_log(path, frames)
    failures = verdict(path)
    assert any(line.startswith("extra report") for line in failures)
    assert any(line.startswith("missing report") for line in failures)


def test_latency_tolerance(run):
    path, expected, frames = run
    time_ns, payload = frames[-1]
    changed = bytearray(payload)
    latency = int.from_bytes(changed[8 + 22:8 + 24], "big")
    changed[8 + 22:8 + 24] = (latency + expected["latency_tolerance"]).to_bytes(2, "big")
    frames[-1] = (time_ns, bytes(changed))
    write_log(path, frames)
    assert verdict(path) == []
    changed[8 + 22:8 + 24] = (latency + expected["latency_tolerance"] + 1).to_bytes(2, "big")
    frames[-1] = (time_ns, bytes(changed))
    write_log(path, frames)
    assert any("field latency" in line for line in verdict(path))


def test_late_report(run):
    path, expected, frames = run
    time_ns, payload = frames[-1]
    frames[-1] = (time_ns + 2.0e6, payload)
    write_log(path, frames)
    assert any("after its deadline" in line for line in verdict(path))


def test_bad_response_status(run):
    path, expected, frames = run
    time_ns, payload = frames[0]
    damaged = bytearray(payload)
    damaged[8 + 1] = hp.STATUS_BUSY
    frames[0] = (time_ns, bytes(damaged))
    write_log(path, frames)
    assert any("status BUSY" in line for line in verdict(path))


def test_unfinished_run_and_wrong_address(run):
    path, expected, frames = run
    write_log(path, frames, ended=False, engine="02:00:00:00:00:99")
    failures = verdict(path)
    assert any("did not reach its end time" in line for line in failures)
    assert any("should be" in line and "sent to" in line for line in failures)


# ---- domain resets ------------------------------------------------------------------
def rewrite_expected(path, **changes):
    with open(path / "expected.json") as handle:
        expected = json.load(handle)
    expected.update(changes)
    with open(path / "expected.json", "w") as handle:
        json.dump(expected, handle)


def append_log(path, lines):
    with open(path / "tb_frames.txt") as handle:
        text = handle.read()
    with open(path / "tb_frames.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n" + text)


def test_cut_frame_only_where_a_reset_allows_it(run):
    path, expected, frames = run
    write_log(path, frames)
    with open(path / "tb_frames.txt") as handle:
        text = handle.read().replace("frame 50000000 0", "frame 50000000 1", 1)
    with open(path / "tb_frames.txt", "w") as handle:
        handle.write(text)
    assert any("broken frame" in line for line in verdict(path))
    rewrite_expected(path, cut_frames=[{"domain": "eth_tx", "start_ns": 49000.0, "end_ns": 51000.0,
                                        "required": True}])
    failures = verdict(path)
    assert not any("broken frame" in line for line in failures)


def test_required_cut_frame_missing(run):
    path, expected, frames = run
    write_log(path, frames)
    rewrite_expected(path, cut_frames=[{"domain": "eth_tx", "start_ns": 1.0, "end_ns": 2.0, "required": True}])
    assert any("no frame was cut short" in line for line in verdict(path))


def test_lost_response_must_not_arrive(run):
    path, expected, frames = run
    write_log(path, frames)
    responses = [item for item in expected["responses"] if item["sequence"] != 2]
    rewrite_expected(path, responses=responses, lost_responses=[2])
    failures = verdict(path)
    assert len(failures) == 1 and "must not be answered" in failures[0]


def test_access_and_frame_after_reset(run):
    path, expected, frames = run
    write_log(path, frames)
    rewrite_expected(path, first_accesses=[{"domain": "proc", "address": 6}],
                     first_frames=[{"domain": "ctrl", "number": 0}])
    append_log(path, ["release 100000000 proc", "access 100200000 proc 0006 5",
                      "release 200000000 ctrl", "rx 200050000"])
    failures = verdict(path)
    assert len(failures) == 2
    assert "first ctrl cycle after its reset" in failures[0] and "not in its first cycle" in failures[1]
    append_log(path, ["access 100040000 proc 0006 1", "rx 200030000"])
    assert verdict(path) == []


def test_optional_report_may_be_lost(run):
    path, expected, frames = run
    write_log(path, frames)
    absent = dict(expected["reports"][0], user=999, slot=999)
    rewrite_expected(path, reports=expected["reports"] + [absent])
    assert any("missing report of user 999" in line for line in verdict(path))
    absent["optional"] = True
    rewrite_expected(path, reports=expected["reports"] + [absent])
    assert verdict(path) == []


def test_fifo_overflow_and_release_count(run):
    path, expected, frames = run
    expected["symbols_released"] = 6
    with open(path / "expected.json", "w") as handle:
        json.dump(expected, handle)
    write_log(path, frames)
    with open(path / "tb_frames.txt", "a") as handle:
        handle.write("monitor fifo link_l 3412 0\nmonitor fifo link_r 4096 17\nmonitor release 5 1280 1 2\n")
    failures = verdict(path)
    assert len(failures) == 2
    assert "link_r data FIFO refused words in 17 cycles" in failures[0]
    assert "5 symbols released" in failures[1]


def test_stated_report_fields(run):
    path, expected, frames = run
    write_log(path, frames)
    first = expected["reports"][0]
    holds = {"user": first["user"], "slot": first["slot"], "reason": first["fields"]["reason"], "why": "holds"}
    broken = {"user": first["user"], "slot": first["slot"], "flags_set": [7], "step": 5, "why": "planted"}
    rewrite_expected(path, report_checks=[holds])
    assert verdict(path) == []
    rewrite_expected(path, report_checks=[holds, broken])
    failures = verdict(path)
    assert len(failures) == 4
    assert all("(planted)" in line for line in failures)
    assert sum(line.startswith("model:") for line in failures) == 2


def test_slot_grid(run):
    path, _, frames = run
    grid = {"tolerance_ns": 40.0, "from_ns": 500.0, "to_ns": 2500.0,
            "starts": [[5, 1000.0, 0], [6, 2000.0, None]]}
    rewrite_expected(path, grid=grid)
    write_log(path, frames)
    append_log(path, ["slot 1020000 5 1 0", "slot 2030000 6 0 1"])
    assert verdict(path) == []
    write_log(path, frames)
    append_log(path, ["slot 1020000 5 1 1", "slot 1500000 5 1 0", "slot 2100000 7 0 0"])
    failures = verdict(path)
    assert any("slot 5" in line and "holdover 1" in line for line in failures)
    assert any("slot 6 should start at 2000 ns" in line for line in failures)
    assert sum("where the grid has no slot start" in line for line in failures) == 2


def test_command_order_from_the_loop_log(run):
    path, expected, frames = run
    first = expected["reports"][0]
    user, slot = first["user"], first["slot"]
    # the other order proposes another step (word 6)
    other = dict(first)
    word = int(first["report"][48:56], 16) ^ 0x00400000
    other["report"] = first["report"][:48] + f"{word:08x}" + first["report"][56:]
    order = {"user": user, "from_slot": slot, "free_from_ns": 0.0, "reports": [other]}
    rewrite_expected(path, command_first=[order])
    write_log(path, frames)
    append_log(path, [f"loop 1000000 report {user} {slot}", f"loop 2000000 confirm {user} 0"])
    assert verdict(path) == []
    write_log(path, frames)
    append_log(path, [f"loop 1000000 confirm {user} 0", f"loop 2000000 report {user} {slot}"])
    assert any("field step" in line for line in verdict(path))

    rewrite_expected(path, command_first=[], command_after=[{"user": user, "from_slot": slot, "free_from_ns": 0.0}])
    assert any("ahead of the report" in line for line in verdict(path))


def test_flush_timed_from_its_slot_end_item(run):
    path, _, frames = run
    rewrite_expected(path, flush_within_us=100.0)
    write_log(path, frames)
    assert any("no slot-end flush report" in line for line in verdict(path))

# ---- receive capture checks ----------------------------------------------------------
def capture_run(tmp_path, name, answer_from=10, capture_value=None, accepted_change=0, retrains_change=0,
                switch_taps=0, switch=True, bad_frames=()):
    """A capture case with a frame log written from its host program: the
    requests of every search are answered from the answer_from-th on, and
    RX_CAPTURE reads the centre of the eye's widest run. In a drift the
    order changes when the centre comes within switch_taps of an end, or
    never without switch. The frames numbered in bad_frames fail their FCS."""
    from model import capture

    case = scenario.load_case(os.path.join(ROOT, "tests", "cases", "top", f"{name}.toml"))
    built = scenario.Scenario(case)
    built.build()
    built.write(str(tmp_path))
    with open(tmp_path / "expected.json") as handle:
        expected = json.load(handle)
    wanted = {item["sequence"]: item["entries"] for item in expected["responses"]}
    searches = {sequence: number for phase in expected["capture"]["phases"]
                for number, sequence in enumerate(phase.get("search", []))}
    retrains = {sequence: phase.get("retrains", 0) + retrains_change for phase in expected["capture"]["phases"]
                for sequence in phase.get("search", [])}
    for item in expected["capture"]["optional"]:
        wanted[item["sequence"]] = item["entries"]
    answered = {sequence for sequence in wanted if searches.get(sequence, answer_from) >= answer_from}
    counters = {(item["sequence"], item["entry"]): item for item in expected["capture"]["counter_reads"]}
    settings = expected["phy"]
    offset, skews = settings["offset_ps"], list(settings["skews_ps"])
    drift_frame, drift_us = settings["drift_frame_ps"], settings["drift_us_ps"]
    filler = hp.ethernet_frame("02:00:5e:10:00:fe", scenario.HOST_MAC, bytes(46))

    # In a drift the order is kept until the centre of its eye has left
    # the range and still moves away, as tracking does
    tracked = {"order": None, "centre": None}
    low, high = switch_taps, capture.TAPS - 1 - switch_taps

    def capture_data():
        runs = capture.eye_runs(offset, skews)
        order = capture.required_order(offset, skews)
        if order is None:
            order = capture.best_margin(runs[True]) > capture.best_margin(runs[False])
        if drift_frame or drift_us:
            if tracked["order"] is not None and runs[tracked["order"]]:
                first, last = max(runs[tracked["order"]], key=lambda run: capture.best_margin([run]))
                centre = (first + last) / 2.0
                leaving = switch and ((centre < low and centre < tracked["centre"]) or
                                      (centre > high and centre > tracked["centre"]))
                order = not tracked["order"] if leaving else tracked["order"]
            tracked["order"] = order
            first, last = max(runs[order], key=lambda run: capture.best_margin([run]))
            tracked["centre"] = (first + last) / 2.0
        first, last = max(runs[order], key=lambda run: capture.best_margin([run]))
        tap = min(max((first + last) // 2, 0), capture.TAPS - 1)
        control = capture.good_runs(offset, [skews[capture.DATA_PINS]] * capture.DATA_PINS)[order]
        size = [high - low + 1 for low, high in control if low <= tap <= high][0]
        return 1 | int(order) << 2 | tap << 8 | size << 16

    lines = ["rxready 10000000", "locked 11000000 1"]
    time_ns = 12000.0
    with open(tmp_path / "host.txt") as handle:
        program = [line.split() for line in handle if line.strip() and not line.startswith("//")]
    for words in program:
        before_ns = time_ns
        if words[0] == "at":
            time_ns = max(time_ns, float(words[1]))
        elif words[0] in ("pause",):
            time_ns += float(words[1])
        elif words[0] == "wait":
            time_ns += 3000.0
        elif words[0] == "reset":
            time_ns += 600.0
            lines.append(f"rxready {time_ns * 1000.0:.0f}")
        elif words[0] == "phy":
            value = float(words[2])
            if words[1] == "offset_ps":
                offset = value
            elif words[1] == "drift_frame_ps":
                drift_frame = value
            elif words[1] == "drift_us_ps":
                drift_us = value
            elif words[1].startswith("skew"):
                skews[int(words[1][4])] = value
            lines.append(f"phy {time_ns * 1000.0:.0f} {words[1]} {value:.3f}")
        elif words[0] in ("train", "send"):
            frames = [filler] * int(words[1]) if words[0] == "train" else [bytes.fromhex(words[1])]
            for frame in frames:
                lines += [f"sent {time_ns * 1000.0:.0f} {frame.hex()}", f"rx {time_ns * 1000.0:.0f}",
                          f"rxresult {(time_ns + len(frame) * 8.0 + 50.0) * 1000.0:.0f} "
                          f"{int(sum(line.startswith('rx ') for line in lines) - 1 not in bad_frames)}"]
                offset += drift_us * (len(frame) + 12) * 8.0 / 1000.0 + drift_frame
                time_ns += (len(frame) + 12) * 8.0
                before_ns = time_ns
                sequence = capture.request_sequence(frame)
                if sequence not in answered:
                    continue
                entries = []
                for position, want in enumerate(wanted[sequence]):
                    data = want["data"] if want["data"] is not None else 0
                    if want["address"] == capture.REG_RX_CAPTURE:
                        data = capture_value if capture_value is not None else capture_data()
                    elif (sequence, position) in counters:
                        item = counters[(sequence, position)]
                        data = item["accepted"] + accepted_change + sum(
                            1 for other in item["plus_answered"] if other in answered)
                    elif want["address"] == capture.REG_RX_CAPTURE_RETRAINS and sequence in retrains:
                        data = retrains[sequence]
                    entries.append(hp.Entry(want["op"], want["address"], data, hp.STATUS_OK))
                raw = hp.ethernet_frame(scenario.HOST_MAC, scenario.ENGINE_MAC,
                                        hp.response_payload(sequence, entries))
                lines.append(f"frame {(time_ns + 1000.0) * 1000.0:.0f} 0 {raw.hex()}")
        offset += drift_us * (time_ns - before_ns) / 1000.0
    lines.append("ports rx_fifo_write 2000 0")
    lines.append(f"end {(time_ns + 10000.0) * 1000.0:.0f} 0 0 0 0")
    with open(tmp_path / "tb_frames.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return tmp_path


@pytest.mark.parametrize("name", ["rgmii_lock_loss", "rgmii_bad_fcs", "rgmii_offset_sweep", "rgmii_drift"])
def test_capture_clean_log_passes(tmp_path, name):
    assert verdict(capture_run(tmp_path, name)) == []


def test_capture_search_bound_and_lost_answers(tmp_path):
    failures = verdict(capture_run(tmp_path, "rgmii_lock_loss", answer_from=41))
    assert sum("more than 41" in line for line in failures) == 2
    assert verdict(capture_run(tmp_path, "rgmii_lock_loss", answer_from=40)) == []


def test_capture_register_and_counter_values(tmp_path):
    failures = verdict(capture_run(tmp_path, "rgmii_lock_loss", capture_value=1 | 10 << 8 | 20 << 16))
    assert any("outside every good run" in line for line in failures)
    assert all("outside every good run" in line or "the eye needs swapped" in line for line in failures)
    failures = verdict(capture_run(tmp_path, "rgmii_lock_loss", accepted_change=1))
    assert len(failures) == 3 and all("frames accepted (0x0044)" in line for line in failures)


def test_capture_unexpected_offset(tmp_path):
    path = capture_run(tmp_path, "rgmii_lock_loss")
    with open(path / "expected.json") as handle:
        expected = json.load(handle)
    settings = dict(expected["capture"]["settings"], offset_ps=expected["phy"]["offset_ps"] + 2000.0)
    expected["capture"]["settings"] = settings
    with open(path / "expected.json", "w") as handle:
        json.dump(expected, handle)
    assert any("outside every good run" in line or "middle half" in line for line in verdict(path))


def test_capture_broken_frame_answered(tmp_path):
    path = capture_run(tmp_path, "rgmii_bad_fcs")
    with open(path / "expected.json") as handle:
        expected = json.load(handle)
    broken = expected["capture"]["unanswered"][0]["sequence"]
    entries = [hp.Entry(hp.OP_WRITE, hp.REG_EPOCH_SLOT, 0x100, hp.STATUS_OK)]
    raw = hp.ethernet_frame(scenario.HOST_MAC, scenario.ENGINE_MAC, hp.response_payload(broken, entries))
    append_log(path, [f"frame 60000000 0 {raw.hex()}"])
    failures = verdict(path)
    assert len(failures) == 1 and f"request {broken} was answered" in failures[0]


def test_capture_order_and_drift(tmp_path):
    failures = verdict(capture_run(tmp_path, "rgmii_offset_sweep", capture_value=1 | 40 << 8 | 100 << 16))
    assert any("saw only the normal nibble order" in line for line in failures)
    assert any("the eye needs swapped" in line for line in failures)
    failures = verdict(capture_run(tmp_path, "rgmii_drift", capture_value=1 | 60 << 8 | 100 << 16))
    assert sum("the data tap moved 0.0 taps" in line for line in failures) == 2
    assert any("the eye of that order left the range" in line for line in failures)


def test_capture_drift_held_at_an_end(tmp_path):
    failures = verdict(capture_run(tmp_path, "rgmii_drift", switch=False))
    assert any("drift stage 0: the data tap stayed at tap 0" in line for line in failures)
    assert any("drift stage 2: the data tap stayed at tap 127" in line for line in failures)
    assert any("the best tap of either order keeps" in line for line in failures)


def test_capture_drift_frame_lost(tmp_path):
    path = capture_run(tmp_path, "rgmii_drift")
    with open(path / "tb_frames.txt") as handle:
        lines = handle.read().splitlines()
    fillers = [number for number, line in enumerate(lines) if line.startswith("rxresult")][1000:1001]
    with open(path / "tb_frames.txt", "w") as handle:
        handle.write("\n".join(line for number, line in enumerate(lines) if number not in fillers) + "\n")
    failures = verdict(path)
    assert len(failures) == 1 and "the drift sent 4150 frames, fillers included, and the capture judged 4149" \
        in failures[0]
    failures = verdict(capture_run(tmp_path, "rgmii_drift", bad_frames=(700,)))
    assert len(failures) == 1 and "judged 4150, 1 of them with a bad FCS" in failures[0]


def test_capture_drift_order_change_too_early(tmp_path):
    failures = verdict(capture_run(tmp_path, "rgmii_drift", switch_taps=25))
    assert failures and all("the best tap of either order keeps" in line for line in failures)
    assert verdict(capture_run(tmp_path, "rgmii_drift", switch_taps=5)) == []


def test_capture_tap_moved_under_a_frame(tmp_path):
    path = capture_run(tmp_path, "rgmii_lock_loss")
    with open(path / "tb_frames.txt") as handle:
        starts = [int(line.split()[1]) for line in handle if line.startswith("rx ")]
    append_log(path, [f"tap {starts[3] - 1000} tb_top.dut.u_host_if.rx_pins.capture[2].pin_delay.watch 40",
                      f"tap {starts[5] + 20000} tb_top.dut.u_host_if.rx_pins.capture[2].pin_delay.watch 41"])
    failures = verdict(path)
    assert len(failures) == 1 and "changed its tap" in failures[0] and str(starts[5] // 1000) in failures[0]


def test_capture_retrain_count(tmp_path):
    failures = verdict(capture_run(tmp_path, "rgmii_lock_loss", retrains_change=1))
    assert failures and all("RX_CAPTURE_RETRAINS read" in line for line in failures)


def test_capture_tap_resting_at_an_end():
    from model import capture
    skews = [-500.0, 500.0, -250.0, 250.0, 0.0]

    def problems(offset, swapped, tap):
        value = 1 | int(swapped) << 2 | tap << 8
        return capture.judge_capture(value, offset, skews, sized=False)[0]

    # At 6.25 ns the swapped eye's centre lies 7.5 taps beyond tap 127,
    # within the tolerance, and the normal eye's 25.5 taps below tap 0
    assert problems(6250.0, True, 127) == []
    assert problems(6250.0, False, 10) == ["nibble order normal, the eye needs swapped"]
    assert problems(6250.0, False, 0) == [
        "nibble order normal, the eye needs swapped",
        "tap 0 in normal order rests at the end of the range, and the centre of its eye (-75, 24) lies beyond it"]


# ---- ports in reset --------------------------------------------------------------------
def port_log(path, frames, port_lines):
    write_log(path, frames)
    with open(path / "tb_frames.txt") as handle:
        text = handle.read()
    with open(path / "tb_frames.txt", "w") as handle:
        handle.write("\n".join(port_lines) + "\n" + text)


def test_port_violation_is_named(run):
    path, _, frames = run
    port_log(path, frames, ["port 22300 rx_fifo_write clk_eth_rx 1 3 0001 1 0"])
    with open(path / "tb_frames.txt") as handle:
        text = handle.read().replace("ports rx_fifo_write 2000 0", "ports rx_fifo_write 2000 1")
    with open(path / "tb_frames.txt", "w") as handle:
        handle.write(text)
    failures = verdict(path)
    assert len(failures) == 1
    assert "port rx_fifo_write" in failures[0] and "22.3 ns posedge clk_eth_rx" in failures[0]
    assert "in reset by domain reset," in failures[0]


def test_port_summary_missing_or_idle(run):
    path, _, frames = run
    write_log(path, frames)
    with open(path / "tb_frames.txt") as handle:
        lines = [line for line in handle if not line.startswith("ports ")]
    with open(path / "tb_frames.txt", "w") as handle:
        handle.writelines(lines)
    assert verdict(path) == ["the testbench logged no port check summary"]

    with open(path / "tb_frames.txt", "w") as handle:
        handle.writelines(["ports link_l_event_read 0 0\n"] + lines)
    failures = verdict(path)
    assert len(failures) == 1 and "never seen in reset" in failures[0]


def test_port_line_unparsed(run):
    path, _, frames = run
    port_log(path, frames, ["port 22300 rx_fifo_write clk_eth_rx 1"])
    failures = verdict(path)
    assert len(failures) == 1 and "not understood" in failures[0]


def test_phase_error_against_the_logged_grid(run):
    path, expected, frames = run
    position = len(expected["responses"]) - 1
    request = expected["responses"][position]
    request["entries"] = [{"op": hp.OP_READ, "address": 0x0032, "data": None, "mask": 0, "status": hp.STATUS_OK,
                           "grid_phase": {"edge_ns": 900000.0, "slot_ns": 125000.0, "tick_ns": 10.0}}]
    rewrite_expected(path, responses=expected["responses"])
    slots = ["slot 750000000 3 0 0", "slot 875000000 4 0 0", "slot 900080000 100 1 0", "slot 1025060000 101 0 0"]
    for value, passes in ((2506, True), (2505, False), ((-2506) & 0xFFFFFFFF, False)):
        payload = hp.response_payload(request["sequence"], [hp.Entry(hp.OP_READ, 0x0032, value, hp.STATUS_OK)])
        frames[position] = (frames[position][0], payload)
        write_log(path, frames)
        append_log(path, slots)
        failures = verdict(path)
        assert (failures == []) == passes
        if not passes:
            assert any("should be 2506" in line for line in failures)
    # the grid before the edge must run slots of the case's setting
    write_log(path, frames)
    append_log(path, ["slot 800000000 3 0 0"] + slots[1:])
    assert any("not the case's setting" in line for line in verdict(path))
