# -----------------------------------------------------------------------------
# check.py  Compare engine frames with the expected case results
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import hostproto as hp  # noqa: E402
from model import report as report_format  # noqa: E402
from model import ta_loop  # noqa: E402
from tb.top import check_capture  # noqa: E402

UNIT_HINTS = {
    "user": "window_map (user map lookup) or report assembly",
    "reason": "window_map (period close)",
    "shift": "window_map (per-user settings)",
    "slot": "symbol_align or window_map (closing slot)",
    "slots": "window_map (period sums)",
    "symbols": "window_map (period sums) or symbol_align (missing symbols)",
    "flags": "estimator (detected, saturated) or ta_loop (proposal flags) or window_map (reduced, holdover)",
    "delay": "estimator (peak interpolation), or upstream: lane, window_map, profile_acc",
    "sinr": "estimator (SINR), or upstream: lane, window_map, profile_acc",
    "peak_log2": "estimator (logarithm), or upstream: lane, window_map, profile_acc",
    "floor_log2": "estimator (noise floor), or upstream: lane, window_map, profile_acc",
    "sum_an": "window_map (period sums)",
    "sequence": "ta_loop",
    "win_offset": "link_rx header decode or window_map",
    "latency": "link_rx capture stamp or symbol_align latency",
    "step": "ta_loop",
    "effective_slot": "ta_loop",
    "n_eff": "estimator (N_eff) or window_map (sum_an2)",
    "reserved": "report assembly (word 7 bits 20:0 must be zero)",
}


# Latest start of the frame that must meet the first cycle of a domain after
# its reset. The ctrl frame leaves one setup time (2 ns) ahead of a ctrl
# edge. The PHY picks an eth_rx frame up to one RXC period ahead and sends
# RX_CTL up to 1.5 ns ahead of its data edge, and the host polls the reset
# every 0.1 ns.
LATEST_FRAME_NS = {"ctrl": 38.0, "eth_rx": 9.6}

# Reset terms of a port check, lowest bit first
PORT_RESET_TERMS = ("domain reset", "unit copy", "side copy", "configuration")

# The batch counter is held in eth_tx and restarts only with that domain
BATCH_DOMAINS = ("eth_tx",)


class Checker:
    def __init__(self, work):
        self.work = work
        with open(os.path.join(work, "expected.json")) as handle:
            self.expected = json.load(handle)
        self.failures = []
        self.info = []

    def fail(self, message):
        self.failures.append(message)

    # ---- testbench log ------------------------------------------------------------------
    def read_log(self):
        path = os.path.join(self.work, "tb_frames.txt")
        if not os.path.exists(path):
            self.fail("the simulation wrote no frame log (it did not start or crashed)")
            return [], [], False
        frames = []
        sent = []
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "frame" and len(parts) == 4:
                    frames.append((float(parts[1]) / 1000.0, parts[2] == "1", bytes.fromhex(parts[3])))
                elif parts[0] == "sent" and len(parts) == 3:
                    sent.append(float(parts[1]) / 1000.0)
                    self.sent_frames.append((float(parts[1]) / 1000.0, bytes.fromhex(parts[2])))
                elif parts[0] == "error":
                    self.fail("testbench: " + " ".join(parts[2:]))
                elif parts[0] == "end":
                    ended = True
                elif parts[0] == "reset" and len(parts) == 3:
                    self.resets.append((float(parts[1]) / 1000.0, parts[2]))
                elif parts[0] == "release" and len(parts) == 3:
                    self.releases.append((float(parts[1]) / 1000.0, parts[2]))
                elif parts[0] == "access" and len(parts) == 5:
                    self.accesses.append((float(parts[1]) / 1000.0, parts[2], int(parts[3], 16), int(parts[4])))
                elif parts[0] == "rx" and len(parts) == 2:
                    self.rx_starts.append(float(parts[1]) / 1000.0)
                elif parts[0] in ("pps", "note"):
                    pass
                elif parts[0] == "port" and len(parts) == 9:
                    self.port_violations.append((float(parts[1]) / 1000.0, parts[2], parts[3], int(parts[4]),
                                                 int(parts[5]), parts[6], parts[7], parts[8]))
                elif parts[0] == "ports" and len(parts) == 4:
                    self.port_summary[parts[1]] = (int(parts[2]), int(parts[3]))
                elif parts[:2] == ["ports", "netlist"] and len(parts) == 2:
                    self.port_summary = None
                # ---- receive capture lines ----
                elif parts[0] in ("train", "phy", "rxready", "tap", "locked", "rxresult"):
                    self.capture_lines.append((parts[0], float(parts[1]) / 1000.0, parts[2:]))
                elif parts[0] == "loop" and len(parts) == 5:
                    self.loop_events.append((float(parts[1]) / 1000.0, parts[2], int(parts[3]), int(parts[4])))
                elif parts[0] == "slot" and len(parts) == 5:
                    self.slot_starts.append((float(parts[1]) / 1000.0, int(parts[2]), parts[3] == "1",
                                             parts[4] == "1"))
                elif parts[:2] == ["monitor", "fifo"] and len(parts) == 5:
                    self.monitors[parts[2]] = (float(parts[3]), float(parts[4]))
                elif parts[:2] == ["monitor", "release"] and len(parts) == 6:
                    self.monitors["release"] = tuple(float(value) for value in parts[2:])
                else:
                    self.fail(f"tb_frames.txt line {number} not understood: {line.strip()[:80]}")
        if not ended:
            self.fail("the simulation did not reach its end time (crash, fatal error or wall-clock timeout)")
        return frames, sent, ended

    # ---- ports in reset -------------------------------------------------------------------
    def check_ports(self):
        """Ready, valid or a transfer at a port side whose logic is in reset.

        Each logged violation gives the edge of the side's clock within the
        reset (1 for the first edge at which a reset term is asserted) and
        since the clock last started, and the reset terms (copy of the side,
        unit copy, domain reset).
        """
        if self.port_summary is None:
            self.info.append("port checks not run, the netlist has no FIFO hierarchy")
            return
        if not self.port_summary:
            self.fail("the testbench logged no port check summary")
            return
        for name, (edges, violations) in sorted(self.port_summary.items()):
            if edges == 0:
                self.fail(f"port {name}: never seen in reset, so its check did not run")
            if violations:
                logged = [item for item in self.port_violations if item[1] == name]
                shown = []
                for time_ns, _, clock, in_reset, since_start, terms, ready, taken in logged[:4]:
                    held = [label for bit, label in zip(reversed(terms), PORT_RESET_TERMS) if bit == "1"]
                    shown.append(f"{time_ns:.1f} ns posedge {clock} {in_reset} of the reset and {since_start} "
                                 f"since the clock started, in reset by {' and '.join(held)}, "
                                 f"ready/valid {ready}, transfer {taken}")
                self.fail(f"port {name}: {violations} edges in reset with ready, valid or a transfer; "
                          + "; ".join(shown))
        for item in self.port_violations:
            if item[1] not in self.port_summary:
                self.fail(f"port {item[1]}: violation logged for a port missing from the summary")

    # ---- frames ---------------------------------------------------------------------------
    def check(self):
        self.resets = []
        self.monitors = {}
        self.releases = []
        self.accesses = []
        self.rx_starts = []
        self.slot_starts = []
        self.loop_events = []
        self.sent_frames = []
        self.capture_lines = []
        self.port_violations = []
        self.port_summary = {}
        frames, sent, _ = self.read_log()
        self.check_ports()
        expected = self.expected
        host_mac = hp.mac_bytes(expected["host_mac"])
        engine_mac = hp.mac_bytes(expected["engine_mac"])
        reset_mac = hp.mac_bytes(expected["reset_engine_mac"])
        broadcast = hp.mac_bytes("ff:ff:ff:ff:ff:ff")

        responses = {}
        reports = []
        batch_numbers = []
        cut_windows = self.expected.get("cut_frames", [])
        cut_seen = [0] * len(cut_windows)
        reset_pair = (broadcast, reset_mac)
        for number, (time_ns, bad, raw) in enumerate(frames, 1):
            if bad:
                window = next((k for k, item in enumerate(cut_windows)
                               if item["start_ns"] <= time_ns <= item["end_ns"]), None)
                if window is None:
                    self.fail(f"frame {number} at {time_ns:.0f} ns: TX_ER or a broken frame")
                else:
                    cut_seen[window] += 1
                    self.info.append(f"frame {number} at {time_ns:.0f} ns cut short by the "
                                     f"{cut_windows[window]['domain']} reset")
                continue
            try:
                destination, source, ethertype, payload = hp.split_frame(raw)
            except hp.FrameError as error:
                self.fail(f"frame {number} at {time_ns:.0f} ns: {error}")
                continue
            if ethertype != hp.ETHERTYPE:
                self.fail(f"frame {number} at {time_ns:.0f} ns: EtherType 0x{ethertype:04x}")
                continue
            try:
                message = hp.parse_message(payload)
            except hp.FrameError as error:
                self.fail(f"frame {number} at {time_ns:.0f} ns: {error}")
                continue

            # the response to a frame that sets the addresses may use either
            # pair, and after a ctrl reset frames leave from the reset pair until
            # the host has set the addresses again
            address_setting = message["type"] == "response" and \
                message["sequence"] in self.expected.get("address_requests", [1])
            reset_addresses = any(item["start_ns"] <= time_ns <= item["end_ns"]
                                  for item in self.expected.get("reset_address_windows", []))
            if address_setting:
                if destination not in (host_mac, broadcast) or source not in (engine_mac, reset_mac):
                    self.fail(f"frame {number}: addresses {destination.hex()} from {source.hex()}")
            elif reset_addresses and (destination, source) in (reset_pair, (host_mac, engine_mac)):
                pass
            elif destination != host_mac or source != engine_mac:
                self.fail(f"frame {number} at {time_ns:.0f} ns: sent to {destination.hex()} from "
                          f"{source.hex()}, should be {host_mac.hex()} from {engine_mac.hex()}")

            if message["type"] == "response":
                if message["sequence"] in responses:
                    self.fail(f"frame {number}: second response to request {message['sequence']}")
                responses[message["sequence"]] = (time_ns, message)
            else:
                batch_numbers.append((time_ns, message["sequence"]))
                if message["dropped"] != 0:
                    self.fail(f"frame {number}: report batch says {message['dropped']} reports were dropped")
                for report in message["reports"]:
                    reports.append((time_ns, report))

        for window, count in zip(cut_windows, cut_seen):
            if window.get("required") and count == 0:
                self.fail(f"no frame was cut short by the {window['domain']} reset at "
                          f"{window['start_ns']:.0f} ns, although one was being sent")
        self.check_responses(responses)
        # ---- receive capture ----
        check_capture.run(self, responses)
        self.check_batches(batch_numbers)
        self.choose_command_order(reports)
        self.check_reports(reports)
        self.check_report_rules(reports)
        self.check_grid()
        self.check_flush_latency(reports)
        self.check_first_accesses()
        self.check_first_frames()
        self.check_monitors()
        return not self.failures

    def check_monitors(self):
        # Only a case that fills a link FIFO on purpose may see a word refused
        for side in ("link_l", "link_r"):
            if side not in self.monitors:
                continue
            peak, overflow = self.monitors[side]
            self.info.append(f"{side} data FIFO peak {peak:.0f} words, {overflow:.0f} overflow cycles")
            if overflow and not self.expected.get("fifo_overflow"):
                self.fail(f"{side} data FIFO refused words in {overflow:.0f} cycles")
        if "release" in self.monitors:
            count, elements, first_ns, last_ns = self.monitors["release"]
            self.info.append(f"{count:.0f} symbols released with {elements:.0f} elements "
                             f"from {first_ns / 1000.0:.1f} to {last_ns / 1000.0:.1f} us")
            wanted = self.expected.get("symbols_released")
            if wanted is not None and count != wanted:
                self.fail(f"{count:.0f} symbols released into the lanes, the case sent {wanted}")

    # ---- outcomes stated by the case ----------------------------------------------------
    def check_report_rules(self, reports):
        """Fields that the case states for one report, on the model's report
        and on the engine's, so a model that shares a fault is caught too."""
        rules = self.expected.get("report_checks", [])
        if not rules:
            return
        received = {}
        for _, raw in reports:
            fields = vars(report_format.unpack(raw))
            received.setdefault((fields["user"], fields["slot"]), fields)
        modelled = {}
        for item in self.expected["reports"]:
            fields = vars(report_format.unpack(bytes.fromhex(item["report"])))
            modelled.setdefault((item["user"], item["slot"]), fields)
        for rule in rules:
            key = (rule["user"], rule["slot"])
            label = f"report of user {rule['user']} closing in slot {rule['slot']}"
            for source, table in (("model", modelled), ("engine", received)):
                fields = table.get(key)
                if fields is None:
                    self.fail(f"{source}: no {label}, which the case expects ({rule['why']})")
                    continue
                problems = rule_problems(rule, fields)
                for problem in problems:
                    self.fail(f"{source}: {label}: {problem} ({rule['why']})")
                if not problems:
                    self.info.append(f"{source}: {label} as the case states")

    def choose_command_order(self, reports):
        """A command that meets a marked close may reach the loop before or
        after its report. Either order is taken, as long as every report of
        the user from that close on follows one of them, and the command
        must have reached the loop between the mark and the report."""
        orders = self.expected.get("command_first", [])
        tolerance = self.expected["latency_tolerance"]
        self.check_command_after()
        for order in orders:
            user, first = order["user"], order["from_slot"]
            if order.get("free_from_ns") is not None:
                self.free_command_order(order)
                continue

            def later(slot):
                return ((slot - first) & 0xFFFF) < 0x8000

            received = sorted((vars(report_format.unpack(raw))["slot"], raw) for _, raw in reports
                              if vars(report_format.unpack(raw))["user"] == user
                              and later(vars(report_format.unpack(raw))["slot"]))
            modelled = [item for item in self.expected["reports"] if item["user"] == user and later(item["slot"])]
            if same_reports(received, order["reports"], tolerance) and \
                    not same_reports(received, modelled, tolerance):
                kept = [item for item in self.expected["reports"] if item not in modelled]
                self.expected["reports"] = kept + order["reports"]
                self.info.append(f"user {user}: the command reached the loop ahead of the report of slot {first}")
            else:
                self.info.append(f"user {user}: reports follow the report of slot {first} taken ahead of the command")

            commands = [item for item in self.loop_events if item[1] in ("confirm", "cancel") and item[2] == user]
            marked = [item for item in self.loop_events if item[1] == "report" and item[2] == user
                      and item[3] == first]
            items = [time_ns for time_ns, kind, _, slot in self.loop_events if kind == "mark" and slot == first]
            if not commands or not marked or not items:
                self.fail(f"user {user}: the log has no command, no report of slot {first} or no slot-end item "
                          f"of that slot")
                continue
            command_ns, report_ns, mark_ns = commands[0][0], marked[0][0], items[0]
            if not mark_ns < command_ns < report_ns:
                self.fail(f"user {user}: the {commands[0][1]} reached the loop at {command_ns:.0f} ns, outside the "
                          f"window from the close mark to the report of slot {first} at {report_ns:.0f} ns")
            else:
                self.info.append(f"user {user}: mark {mark_ns:.0f} ns, {commands[0][1]} {command_ns:.0f} ns, "
                                 f"report {report_ns:.0f} ns")

    # ---- slot-end flush against its item -------------------------------------------
    def check_flush_latency(self, reports):
        """Reports of a slot-end flush leave within a stated time of the
        slot-end item that closed them, as window_map took it."""
        limit = self.expected.get("flush_within_us")
        if limit is None:
            return
        marks = {}
        for time_ns, kind, _, slot in self.loop_events:
            if kind == "mark":
                marks.setdefault(slot, time_ns)
        worst = None
        for time_ns, raw in reports:
            fields = vars(report_format.unpack(raw))
            if fields["reason"] != 2:
                continue
            if fields["slot"] not in marks:
                self.fail(f"report of user {fields['user']} closing in slot {fields['slot']}: no slot-end item of "
                          f"that slot in the log")
                continue
            since_us = (time_ns - marks[fields["slot"]]) / 1000.0
            if worst is None or since_us > worst[0]:
                worst = (since_us, fields["user"], fields["slot"])
            if since_us > limit:
                self.fail(f"report of user {fields['user']} closing in slot {fields['slot']} left {since_us:.1f} us "
                          f"after its slot-end item, more than {limit:.1f} us")
        if worst is None:
            self.fail("no slot-end flush report to time against its slot-end item")
        else:
            self.info.append(f"worst slot-end flush report {worst[0]:.1f} us after its slot-end item (user "
                             f"{worst[1]}, slot {worst[2]})")

    # ---- commands in the free order -------------------------------------------------
    def logged_order(self, item):
        """Times of the user's first command sent at or after free_from_ns and
        of its report of from_slot, as the loop took them, or None."""
        user, first = item["user"], item["from_slot"]
        commands = [time_ns for time_ns, kind, who, _ in self.loop_events
                    if kind in ("confirm", "cancel") and who == user and time_ns >= item["free_from_ns"]]
        reports = [time_ns for time_ns, kind, who, slot in self.loop_events
                   if kind == "report" and who == user and slot == first]
        if not commands or not reports:
            self.fail(f"user {user}: the log has no command sent after {item['free_from_ns']:.0f} ns or no "
                      f"report of slot {first} taken by the loop")
            return None
        return commands[0], reports[0]

    def free_command_order(self, order):
        """A command sent while a marked report may still be on its way takes
        the order that the loop log shows."""
        logged = self.logged_order(order)
        if logged is None:
            return
        command_ns, report_ns = logged
        user, first = order["user"], order["from_slot"]
        if command_ns < report_ns:
            modelled = [item for item in self.expected["reports"] if item["user"] == user
                        and ((item["slot"] - first) & 0xFFFF) < 0x8000]
            self.expected["reports"] = [item for item in self.expected["reports"] if item not in modelled] \
                + order["reports"]
            self.info.append(f"user {user}: the command ({command_ns:.0f} ns) reached the loop ahead of the "
                             f"report of slot {first} ({report_ns:.0f} ns)")
        else:
            self.info.append(f"user {user}: the report of slot {first} ({report_ns:.0f} ns) reached the loop "
                             f"ahead of the command ({command_ns:.0f} ns)")

    def check_command_after(self):
        """A command that the case builder can predict only behind the marked report."""
        for item in self.expected.get("command_after", []):
            logged = self.logged_order(item)
            if logged is not None and logged[0] < logged[1]:
                self.fail(f"user {item['user']}: the command reached the loop at {logged[0]:.0f} ns, ahead of the "
                          f"report of slot {item['from_slot']} at {logged[1]:.0f} ns, where the proposal it "
                          f"names was not yet made")

    def check_grid(self):
        """Every slot start of the timebase against the planned grid."""
        grid = self.expected.get("grid")
        if not grid:
            return
        tolerance = grid["tolerance_ns"]
        before = len(self.failures)
        logged = [item for item in self.slot_starts if grid["from_ns"] <= item[0] <= grid["to_ns"]]
        if not logged:
            self.fail("the testbench logged no slot start in the checked span")
            return
        unmatched = list(logged)
        for slot, start_ns, holdover in grid["starts"]:
            near = [item for item in unmatched if abs(item[0] - start_ns) <= tolerance]
            if not near:
                closest = min(logged, key=lambda item: abs(item[0] - start_ns))
                self.fail(f"grid: slot {slot} should start at {start_ns:.0f} ns, nearest start is slot "
                          f"{closest[1]} at {closest[0]:.0f} ns")
                continue
            unmatched.remove(near[0])
            time_ns, number, _, flag = near[0]
            if number != slot:
                self.fail(f"grid: the slot starting at {time_ns:.0f} ns is {number}, should be {slot}")
            if holdover is not None and int(flag) != holdover:
                self.fail(f"grid: slot {slot} at {time_ns:.0f} ns has holdover {int(flag)}, should be {holdover}")
        for time_ns, number, step, _ in unmatched:
            self.fail(f"grid: slot {number} started at {time_ns:.0f} ns{' with a step' if step else ''}, "
                      f"where the grid has no slot start")
        if len(self.failures) == before:
            self.info.append(f"grid: {len(grid['starts'])} slot starts within {tolerance:.0f} ns of the plan")

    def check_first_frames(self):
        """A frame reached the receive pins in the first cycle after a reset."""
        for item in self.expected.get("first_frames", []):
            releases = [time for time, domain in self.releases if domain == item["domain"]]
            if item["number"] >= len(releases):
                self.fail(f"the {item['domain']} reset number {item['number'] + 1} never ended")
                continue
            release_ns = releases[item["number"]]
            starts = [time for time in self.rx_starts if time >= release_ns]
            if not starts or starts[0] > release_ns + LATEST_FRAME_NS[item["domain"]]:
                after = f"{starts[0] - release_ns:.1f} ns" if starts else "never"
                self.fail(f"the frame after the {item['domain']} reset at {release_ns:.0f} ns started {after} "
                          f"after it, not in its first cycle")
            else:
                self.info.append(f"frame in the first {item['domain']} cycle after the reset at {release_ns:.0f} ns")

    def check_first_accesses(self):
        """An access reached the register bus in the first ctrl cycle after a reset."""
        for item in self.expected.get("first_accesses", []):
            hits = [access for access in self.accesses
                    if access[1] == item["domain"] and access[2] == item["address"] and access[3] == 1]
            late = [access[3] for access in self.accesses
                    if access[1] == item["domain"] and access[2] == item["address"]]
            if not hits:
                self.fail(f"no access to {item['domain']} address 0x{item['address']:04x} reached the register "
                          f"bus in the first ctrl cycle after its reset (edges after release: {late})")
            else:
                self.info.append(f"access to {item['domain']} 0x{item['address']:04x} in the first ctrl cycle "
                                 f"after the reset at {hits[0][0]:.0f} ns")

    def check_responses(self, responses):
        for request in self.expected["responses"]:
            sequence = request["sequence"]
            if sequence not in responses:
                self.fail(f"no response to request {sequence}")
                continue
            time_ns, message = responses[sequence]
            entries = message["entries"]
            if len(entries) != len(request["entries"]):
                self.fail(f"response {sequence} has {len(entries)} entries, request had {len(request['entries'])}")
                continue
            for position, (got, want) in enumerate(zip(entries, request["entries"])):
                where = f"response {sequence} entry {position} (address 0x{want['address']:04x})"
                if got.op != want["op"] or got.address != want["address"]:
                    self.fail(f"{where}: op {got.op} address 0x{got.address:04x} echoed wrongly")
                allowed = want.get("statuses", [want["status"]])
                if got.status not in allowed:
                    self.fail(f"{where}: status {hp.STATUS_NAMES.get(got.status, got.status)}, "
                              f"should be {' or '.join(hp.STATUS_NAMES[code] for code in allowed)}")
                elif want["data"] is not None and got.status == want["status"] and \
                        (got.data ^ want["data"]) & want["mask"]:
                    self.fail(f"{where}: data 0x{got.data:08x}, should be 0x{want['data']:08x}")
                elif "min" in want and got.status == hp.STATUS_OK and got.data < want["min"]:
                    self.fail(f"{where}: data {got.data}, should be at least {want['min']}")
                elif "min" in want:
                    self.info.append(f"{where}: {got.data}")
                elif "signed_range" in want and got.status == hp.STATUS_OK:
                    value = got.data - (1 << 32) if got.data & 0x80000000 else got.data
                    low, high = want["signed_range"]
                    if not low <= value <= high:
                        self.fail(f"{where}: {value}, should be from {low} to {high}")
                    else:
                        self.info.append(f"{where}: {value}, model range {low} to {high}")
                if "grid_phase" in want and got.status == hp.STATUS_OK:
                    self.check_grid_phase(where, got.data, want["grid_phase"])
        lost = set(self.expected.get("lost_responses", []))
        for sequence in sorted(lost & set(responses)):
            self.fail(f"response {sequence} arrived, but its request was cut by a reset and must not be answered")
        # requests that a capture search may drop are judged in check_capture
        searched = {item["sequence"] for key in ("optional", "unanswered")
                    for item in self.expected.get("capture", {}).get(key, [])}
        extra = sorted(set(responses) - {item["sequence"] for item in self.expected["responses"]} - lost - searched)
        if extra:
            self.fail(f"responses to requests never sent: {extra}")
        program = [time for sequence, (time, _) in responses.items()
                   if sequence <= self.expected["program_requests"]]
        if program:
            last = max(program)
            self.info.append(f"host program done at {last / 1000.0:.1f} us, first traffic slot at "
                             f"{self.expected['first_traffic_ns'] / 1000.0:.1f} us")
            if last > self.expected["pps_ns"]:
                self.fail(f"the host program ended at {last:.0f} ns, after the PPS edge at "
                          f"{self.expected['pps_ns']:.0f} ns that its slot numbers rely on")

    def check_grid_phase(self, where, data, rule):
        """PPS_PHASE_ERROR against the phase of the logged grid at one edge.

        The grid that the edge sets is taken one slot before the first slot
        start after its step, and the grid before it from the last two slot
        starts ahead of the step. All three are ordinary slot starts, which
        the testbench logs at the same point of the slot. The phase is
        wrapped into half a slot either way.
        """
        value = data - (1 << 32) if data & 0x80000000 else data
        starts = self.slot_starts
        step = next((number for number, item in enumerate(starts) if item[2] and item[0] > rule["edge_ns"]), None)
        if step is None or step + 1 >= len(starts) or starts[step + 1][2] or step < 2:
            self.fail(f"{where}: the log has no step after the PPS edge at {rule['edge_ns']:.0f} ns with a slot "
                      f"start on each side")
            return
        before, earlier, after = starts[step - 1][0], starts[step - 2][0], starts[step + 1][0]
        if abs(before - earlier - rule["slot_ns"]) > rule["tick_ns"] / 2.0:
            self.fail(f"{where}: the grid before the PPS edge at {rule['edge_ns']:.0f} ns ran slots of "
                      f"{before - earlier:.0f} ns, not the case's setting")
            return
        slot_ticks = round(rule["slot_ns"] / rule["tick_ns"])
        phase = round((after - rule["slot_ns"] - before) / rule["tick_ns"]) % slot_ticks
        if phase >= slot_ticks // 2:
            phase -= slot_ticks
        if value != phase:
            self.fail(f"{where}: {value}, should be {phase}, the logged grid phase at the PPS edge at "
                      f"{rule['edge_ns']:.0f} ns")
        else:
            self.info.append(f"{where}: {value}, logged grid phase {phase} at the PPS edge")

    def check_batches(self, numbers):
        # The batch counter starts again at zero after a reset of the domains
        # that hold it
        for (previous_ns, previous), (current_ns, current) in zip(numbers, numbers[1:]):
            restarted = current == 0 and any(previous_ns < time_ns < current_ns and domain in BATCH_DOMAINS
                                             for time_ns, domain in self.resets)
            if current != (previous + 1) & 0xFFFF and not restarted:
                self.fail(f"report batch number {current} follows {previous}")

    def check_reports(self, reports):
        tolerance = self.expected["latency_tolerance"]
        pending = {}
        for candidate in self.expected["reports"]:
            pending.setdefault((candidate["user"], candidate["slot"]), []).append(candidate)
        worst = {}
        for position, (time_ns, report) in enumerate(reports):
            fields = vars(report_format.unpack(report))
            queue = pending.get((fields["user"], fields["slot"]))
            if not queue:
                self.fail(f"extra report {position}: user {fields['user']} slot {fields['slot']} "
                          f"at {time_ns:.0f} ns, {report.hex()}")
                continue
            match = queue.pop(0)
            # latency from the last pilot, kept per close reason
            reason = match.get("reason", fields["reason"])
            since_ns = time_ns - match.get("pilot_ns", match["last_symbol_ns"])
            if reason not in worst or since_ns > worst[reason][0]:
                worst[reason] = (since_ns, fields["user"], fields["slot"])
            want = bytes.fromhex(match["report"])
            differences = []
            wanted = vars(report_format.unpack(want))
            for name, got in fields.items():
                should = wanted[name]
                if got == should or (name == "latency" and abs(got - should) <= tolerance):
                    continue
                differences.append((name, got, should))
            if int.from_bytes(report[28:32], "big") & 0x1FFFFF:
                differences.append(("reserved", int.from_bytes(report[28:32], "big") & 0x1FFFFF, 0))
            label = f"report of user {fields['user']} closing in slot {fields['slot']}"
            for name, got, should in differences:
                self.fail(f"{label}: field {name} is {got}, model says {should} "
                          f"(likely unit: {UNIT_HINTS.get(name, '?')})")
            if match["deadline_ns"] is not None and time_ns > match["deadline_ns"]:
                self.fail(f"{label} left at {time_ns:.0f} ns, after its deadline {match['deadline_ns']:.0f} ns")
        lost = 0
        for missing in [item for queue in pending.values() for item in queue]:
            if missing.get("optional"):
                lost += 1
                continue
            self.fail(f"missing report of user {missing['user']} closing in slot {missing['slot']} "
                      f"(last symbol at {missing['last_symbol_ns']:.0f} ns)")
        if lost:
            self.info.append(f"{lost} reports in flight at a reset were lost, as they may be")
        self.info.append(f"{len(reports)} reports received, {len(self.expected['reports'])} expected")
        for reason, (since_ns, user, slot) in sorted(worst.items()):
            self.info.append(f"worst report latency {since_ns / 1000.0:.1f} us after the last pilot, close "
                             f"reason {reason} (user {user}, slot {slot})")


def same_reports(received, wanted, tolerance):
    """Received (slot, bytes) pairs against expected report entries of one
    user, every field equal but the latency within its tolerance."""
    if len(received) != len(wanted):
        return False
    for (_, raw), item in zip(received, sorted(wanted, key=lambda entry: entry["slot"])):
        got = vars(report_format.unpack(raw))
        should = vars(report_format.unpack(bytes.fromhex(item["report"])))
        for name, value in got.items():
            if value != should[name] and not (name == "latency" and abs(value - should[name]) <= tolerance):
                return False
    return True


def rule_problems(rule, fields):
    """Differences between one report's fields and a case's stated rule."""
    problems = []
    if "reason" in rule and fields["reason"] != rule["reason"]:
        problems.append(f"close reason {fields['reason']}, should be {rule['reason']}")
    names = {bit: name for name, bit in report_format.FLAG_BITS.items()}
    for bit in rule.get("flags_set", []):
        if not fields["flags"] >> bit & 1:
            problems.append(f"flag {bit} ({names[bit]}) is clear, should be set")
    for bit in rule.get("flags_clear", []):
        if fields["flags"] >> bit & 1:
            problems.append(f"flag {bit} ({names[bit]}) is set, should be clear")
    if "step" in rule and fields["step"] != rule["step"]:
        problems.append(f"step {fields['step']}, should be {rule['step']}")
    if rule.get("fresh_loop"):
        _, fresh = ta_loop.on_report(ta_loop.LoopState(), fields["delay"], fields["sinr"],
                                     bool(fields["flags"] & 1), rule["target"], fields["slot"],
                                     restarted=bool(fields["flags"] >> 6 & 1), enabled=True,
                                     step_threshold=rule["step_threshold"])
        wanted = {"proposal_valid": fresh.proposal_valid, "proposal_repeated": fresh.proposal_repeated,
                  "step": fresh.step, "sequence": fresh.sequence}
        got = {"proposal_valid": bool(fields["flags"] >> 3 & 1), "proposal_repeated": bool(fields["flags"] >> 4 & 1),
               "step": fields["step"], "sequence": fields["sequence"]}
        for name in wanted:
            if got[name] != wanted[name]:
                problems.append(f"{name} {got[name]}, a cleared loop state gives {wanted[name]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check one top-level case run")
    parser.add_argument("work")
    args = parser.parse_args()
    checker = Checker(args.work)
    passed = checker.check()
    for line in checker.info:
        print(line)
    for line in checker.failures[:40]:
        print("FAIL " + line)
    if len(checker.failures) > 40:
        print(f"FAIL ... {len(checker.failures) - 40} more")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
