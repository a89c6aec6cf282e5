#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# host_case.py  Host interface unit test: stimulus, run and check
# -----------------------------------------------------------------------------
"""Builds the host interface case, runs the Icarus testbench and checks every
transmitted frame byte for byte against frames built with model.hostproto."""

import argparse
import os
import struct
import subprocess
import sys
import zlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import hostproto as hp  # noqa: E402

SLOT_PS = 8001                     # one RGMII byte slot of the driver
START_SLOTS = 130                  # slots of eth_rx reset at power-up
ENGINE_DEFAULT = 0x025354410001
HOST_DEFAULT = 0xFFFFFFFFFFFF
ENGINE_NEW = 0x02AABBCCDD01
HOST_NEW = 0x020000000099
STATUS_IDLE = 0xE2F
FLUSH_LIMIT = 150
RELEASE_UNIDENTIFIED = 0x00010202  # release 2.2, uncommitted changes flagged
COMMIT_UNIDENTIFIED = 0xFFFFFFFF
W, R = hp.OP_WRITE, hp.OP_READ
OK, REFUSED, TIMEOUT, BAD, BUSY = 0, 1, 2, 3, 4
QUEUED, DROPPED = "queued", "dropped"
FLEX = "busy then ok"              # status BUSY up to the bank change, OK after it
CAPTURE = "capture"                # RX_CAPTURE as read, checked for LOCKED
TRAINING_FRAMES = 40               # longest receive capture search
TRAINING_US = 0.72                 # 64-byte frame and a 17-slot gap
FOREIGN = 0x02FFFFFFFF00           # filler destination, filtered once locked


def trigger(code):
    """MDIO_DIVIDER write whose upper bits the testbench reads as an event."""
    return (W, 0x0043, (code << 8) | 4, OK, (code << 8) | 4)


def report_word(index):
    k = index & 0xFFFFFFFF
    words = [0x52000000 | k, ~k & 0xFFFFFFFF, (k * 3) & 0xFFFFFFFF, 0xA5A50000 ^ k,
             (k << 8) & 0xFFFFFFFF, 0x0F0F0F0F, (k + 7) & 0xFFFFFFFF, 0xFFFF0000 | k]
    return struct.pack(">8I", *words)


# =============================================================================
# Scenario
# =============================================================================

class Case:
    def __init__(self):
        self.frames = []        # (start_us, mode, raw bytes)
        self.responses = []     # dicts: sequence, entries, dst, src, truncated
        self.reports = []       # (start_us, count)
        self.events = []        # (time_us, code)
        self.side = []          # expected side-log lines
        self.cursor = 0.0       # earliest start of the next frame, us
        self.flush_report_us = 0.0

    def at(self, start_us=None):
        """Start time of the next frame: after the previous request is done."""
        return self.cursor if start_us is None else max(start_us, self.cursor)

    def request(self, start_us, sequence, entries, engine, host=HOST_NEW, reply=None,
                mode=0, truncated=False, aborted=False):
        """reply: None for no response, else (dst, src) of the response."""
        ops = [hp.Entry(op, address, data) for op, address, data, _, _ in entries]
        raw = hp.request_frame(sequence, ops, engine, host)
        start_us = self.at(start_us)
        self.frames.append((start_us, mode, raw))
        # Generous execution estimate, a timeout costs 41 us
        busy = 3 + 1.0 * len(entries) + 45 * sum(1 for e in entries if e[3] == TIMEOUT)
        self.cursor = start_us + busy
        if reply is not None:
            self.responses.append({
                "sequence": sequence, "dst": reply[0], "src": reply[1], "truncated": truncated,
                "aborted": aborted,
                "entries": [(op, address, status, data) for op, address, _, status, data in entries]})

    def raw(self, start_us, raw, mode=0):
        start_us = self.at(start_us)
        self.frames.append((start_us, mode, raw))
        self.cursor = start_us + 3

    def train(self):
        """Filler frames for the receive capture search, which drops them."""
        for index in range(TRAINING_FRAMES):
            payload = bytes((index + k) & 0xFF for k in range(46))
            self.frames.append((self.cursor, 0, hp.ethernet_frame(FOREIGN, HOST_NEW, payload)))
            self.cursor += TRAINING_US


def build_case():
    case = Case()
    new_reply = (HOST_NEW, ENGINE_NEW)
    case.train()
    trained_us = case.cursor

    # Identity and MAC addresses, the response already uses the new ones
    case.request(None, 0x0101, [
        (R, 0x0000, 0, OK, hp.ID_VALUE),
        (R, 0x0002, 0, OK, STATUS_IDLE),
        (W, 0x0009, 0x0200, OK, 0x0200),
        (W, 0x000A, 0x00000099, OK, 0x00000099),
        (W, 0x0007, 0x02AA, OK, 0x02AA),
        (W, 0x0008, 0xBBCCDD01, OK, 0xBBCCDD01),
        (R, 0x0008, 0, OK, 0xBBCCDD01),
        (R, 0x0007, 0, OK, 0x02AA),
        (R, 0x0009, 0, OK, 0x0200),
        (R, 0x000A, 0, OK, 0x99),
    ], ENGINE_DEFAULT, reply=new_reply)

    # Every register class once
    entries = [
        (W, 0x0001, 0x7, OK, 0x7), (R, 0x0001, 0, OK, 0x7),
        (W, 0x0003, 0x2, OK, 0x2), (R, 0x0003, 0, OK, 0x2),
        (W, 0x0005, 0x42, OK, 0x42), (R, 0x0005, 0, OK, 0x42),
        (W, 0x0006, 3, OK, 3), (R, 0x0006, 0, OK, 3),
        (R, 0x000B, 0, OK, 0x1234),
        (W, 0x0038, 0xCAFE0001, OK, 0xCAFE0001), (R, 0x0038, 0, OK, 0xCAFE0001), (W, 0x0031, 1, BAD, 1),
        (W, 0x0105, 0x11112222, OK, 0x11112222), (R, 0x0105, 0, OK, 0x11112222),
        (W, 0x02A0, 0x33334444, OK, 0x33334444), (R, 0x02A0, 0, OK, 0x33334444),
        (R, 0x000C, 0, BAD, 0), (W, 0x0000, 5, BAD, 5), (0x07, 0x0001, 9, BAD, 0),
        (W, 0x1005, 0xABCD0001, OK, 0xABCD0001), (R, 0x1005, 0, BAD, 0),
        (W, 0x0023, 0xFFFF0456, OK, 0xFFFF0456), (R, 0x0023, 0, OK, 0x0456),
        (W, 0x0020, 0xFFAB0123, OK, 0xFFAB0123), (W, 0x0020, 0x005C0E01, OK, 0x005C0E01),
        (W, 0x0021, 0x00CD0077, OK, 0x00CD0077),
        (W, 0x0022, 0x1FF, OK, 0x1FF), (R, 0x0020, 0, BAD, 0), (R, 0x0021, 0, BAD, 0),
        (W, 0x5000, 1, BAD, 1), (R, 0x0300, 0, BAD, 0),
    ]
    entries += [(R, 0x0012 + i, 0, OK, i + 1) for i in range(14)]
    entries += [(R, 0x0012, 0, OK, 0), (R, 0x0044, 0, OK, 2)]
    case.request(None, 0x0102, entries, ENGINE_NEW, reply=new_reply)
    case.side += ["table 1005 abcd0001 1", "confirm 123 0456 ab", "confirm 001 0456 5c", "cancel 077 cd",
                  "release 1ff"]

    # Filter: another address, another EtherType, a bad FCS; then counters
    case.request(None, 0x0201, [(R, 0x0000, 0, OK, 0)], ENGINE_DEFAULT)
    other_type = bytearray(hp.request_frame(0x0202, [hp.Entry(R, 0)], ENGINE_NEW, HOST_NEW))
    other_type[8 + 13] = 0xB6
    body = bytes(other_type[8:-4])
    case.raw(None, bytes(other_type[:8]) + body + struct.pack("<I", zlib.crc32(body)))
    bad_fcs = bytearray(hp.request_frame(0x0203, [hp.Entry(R, 0)], ENGINE_NEW, HOST_NEW))
    bad_fcs[-1] ^= 0x01
    case.raw(None, bytes(bad_fcs))
    case.request(None, 0x0103, [
        (R, 0x0044, 0, OK, 1), (R, 0x0045, 0, OK, 1), (R, 0x0046, 0, OK, 0), (R, 0x0047, 0, OK, 0),
    ], 0xFFFFFFFFFFFF, reply=new_reply)
    bad_type = hp.request_payload(0x0204, [hp.Entry(R, 0)])
    case.raw(None, hp.ethernet_frame(ENGINE_NEW, HOST_NEW, b"\x05" + bad_type[1:]))
    short = struct.pack(">BBHHH", 1, 0, 0x0205, 9, 0) + bytes(8)
    case.raw(None, hp.ethernet_frame(ENGINE_NEW, HOST_NEW, short))
    case.request(None, 0x0104, [(R, 0x0047, 0, OK, 2), (R, 0x0044, 0, OK, 3)], ENGINE_NEW,
                 reply=new_reply)

    # Commit against table writes: pending lasts 3,000 proc cycles in the model
    case.request(None, 0x0105, [
        (W, 0x0004, 0x10077, OK, 0x10077), (W, 0x2003, 1, BUSY, 1),
        (W, 0x0004, 0x10078, BUSY, 0x10078), (R, 0x0004, 0, OK, 0x20077),
    ], ENGINE_NEW, reply=new_reply)
    case.side += ["commit 0077"]
    case.request(case.cursor + 35, 0x0106, [
        (R, 0x0004, 0, OK, 0x10077), (W, 0x3001, 0x55, OK, 0x55), (R, 0x0002, 0, OK, STATUS_IDLE | 0x80),
    ], ENGINE_NEW, reply=new_reply)
    case.side += ["table 3001 00000055 0"]

    # MDIO write then read back through the PHY model
    mdio_write = (1 << 28) | (3 << 21) | (5 << 16) | 0x1234
    mdio_read = (2 << 28) | (3 << 21) | (5 << 16)
    case.request(None, 0x0107, [
        (W, 0x0040, mdio_write, OK, mdio_write), (W, 0x0040, mdio_read, BUSY, mdio_read),
        (R, 0x0041, 0, OK, 1), (R, 0x0040, 0, OK, mdio_write),
    ], ENGINE_NEW, reply=new_reply)
    case.request(case.cursor + 30, 0x0108, [(R, 0x0041, 0, OK, 0), (W, 0x0040, mdio_read, OK, mdio_read)],
                 ENGINE_NEW, reply=new_reply)
    case.request(case.cursor + 30, 0x0109, [(R, 0x0041, 0, OK, 0), (R, 0x0042, 0, OK, 0x1234)],
                 ENGINE_NEW, reply=new_reply)

    # Link R clock stops: timeout, then refused until the clock and reset return
    case.request(None, 0x010A, [
        trigger(3), (R, 0x02A0, 0, TIMEOUT, 0), (R, 0x02A0, 0, REFUSED, 0),
        trigger(4), (R, 0x02A0, 0, REFUSED, 0), trigger(5),
    ], ENGINE_NEW, reply=new_reply)
    case.request(case.cursor + 10, 0x010B, [(R, 0x02A0, 0, OK, 0x33334444)], ENGINE_NEW, reply=new_reply)

    # Link L reset in mid-access, and an access in the first cycle after it
    case.request(None, 0x010C, [
        (R, 0x01FF, 0, REFUSED, 0), trigger(6), (R, 0x0105, 0, REFUSED, 0),
    ], ENGINE_NEW, reply=new_reply)
    case.request(None, 0x010D, [(R, 0x0105, 0, OK, 0x11112222)], ENGINE_NEW, reply=new_reply)

    # Reports: exact batches, then a flood that overflows the FIFO
    flood_us = case.cursor + 5
    case.reports += [(trained_us + 20, 7), (trained_us + 28, 45), (trained_us + 40, 50), (flood_us, 600)]
    case.request(flood_us + 220, 0x0110, [(R, 0x0010, 0, OK, QUEUED), (R, 0x0011, 0, OK, DROPPED)],
                 ENGINE_NEW, reply=new_reply)

    # Proc reset during a batch, then a batch after it
    case.events += [(case.cursor, 1)]
    case.reports += [(case.cursor + 1, 45)]
    case.request(case.cursor + 15, 0x0111, [trigger(7), (R, 0x0001, 0, REFUSED, 0)], ENGINE_NEW, reply=new_reply)
    case.request(None, 0x0112, [
        (R, 0x0001, 0, OK, 0), (R, 0x0006, 0, OK, 100), (R, 0x0010, 0, OK, 0), (R, 0x0023, 0, OK, 0),
    ], ENGINE_NEW, reply=new_reply)
    case.reports += [(case.cursor, 45)]

    # eth_rx reset in mid-frame, then a frame in the first cycle after a
    # reset, which the capture search takes as a measurement and drops
    case.request(None, 0x0113, [(R, 0x0000, 0, OK, hp.ID_VALUE)], ENGINE_NEW, mode=1)
    case.request(None, 0x0114, [(R, 0x0000, 0, OK, hp.ID_VALUE)], ENGINE_NEW, mode=2)
    case.train()
    case.request(None, 0x0136, [
        (R, 0x0000, 0, OK, hp.ID_VALUE), (R, 0x0045, 0, OK, 0), (R, 0x0048, 0, OK, CAPTURE),
        (R, 0x0049, 0, OK, 0), (W, 0x0049, 7, BAD, 7),
    ], ENGINE_NEW, reply=new_reply)

    # eth_tx reset in mid-response, then a normal response
    case.request(case.cursor + 20, 0x0115, [trigger(8), (R, 0x0000, 0, OK, hp.ID_VALUE), (R, 0x0001, 0, OK, 0)],
                 ENGINE_NEW, reply=new_reply, truncated=True)
    case.request(None, 0x0116, [(R, 0x0000, 0, OK, hp.ID_VALUE)], ENGINE_NEW, reply=new_reply)

    # Largest request, an oversized one and an empty one
    case.request(None, 0x0120, [(R, 0x0000, 0, OK, hp.ID_VALUE)] * 64, ENGINE_NEW, reply=new_reply)
    oversized = struct.pack(">BBHHH", 1, 0, 0x0121, 65, 0) + bytes(8 * 65)
    case.raw(None, hp.ethernet_frame(ENGINE_NEW, HOST_NEW, oversized))
    empty = struct.pack(">BBHHH", 1, 0, 0x0122, 0, 0)
    case.raw(None, hp.ethernet_frame(ENGINE_NEW, HOST_NEW, empty))
    case.responses.append({"sequence": 0x0122, "dst": HOST_NEW, "src": ENGINE_NEW,
                           "truncated": False, "aborted": False, "entries": []})
    case.request(None, 0x0123, [(R, 0x0045, 0, OK, 1), (R, 0x0047, 0, OK, 0)], ENGINE_NEW,
                 reply=new_reply)

    # ctrl reset while a response leaves: the frame ends early with a bad FCS
    case.request(None, 0x0124, [trigger(10)] + [(R, 0x0000, 0, OK, hp.ID_VALUE)] * 63, ENGINE_NEW,
                 reply=new_reply, aborted=True)

    # ctrl reset in mid-request: no response, addresses back to their defaults
    case.request(case.cursor + 20, 0x0117, [(R, 0x0000, 0, OK, 0), trigger(9), (R, 0x0000, 0, OK, 0)],
                 ENGINE_DEFAULT)
    case.request(None, 0x0118, [(R, 0x0000, 0, OK, 0)], ENGINE_NEW)
    default_reply = (HOST_DEFAULT, ENGINE_DEFAULT)
    case.request(None, 0x0119, [(R, 0x0000, 0, OK, hp.ID_VALUE), (R, 0x0008, 0, OK, 0x54410001)],
                 ENGINE_DEFAULT, reply=default_reply)
    case.events += [(case.cursor, 2)]
    case.request(case.cursor + 3, 0x011A, [(R, 0x0000, 0, OK, hp.ID_VALUE)], ENGINE_DEFAULT, reply=default_reply)

    # ctrl reset while a request arrives. Every entry of this request would
    # pass for a request header, so a tail taken after the reset would run.
    tail_bait = [(W, 0x0022, 0x00220000, OK, 0x00220000)] * 64
    case.request(case.cursor + 5, 0x0125, tail_bait, ENGINE_DEFAULT, mode=3)
    case.request(case.cursor + 5, 0x0126, [
        (R, 0x0044, 0, OK, 1), (R, 0x0045, 0, OK, 0), (R, 0x0046, 0, OK, 0), (R, 0x0047, 0, OK, 0),
    ], ENGINE_DEFAULT, reply=default_reply)

    # A request whose preamble starts in the first cycle after a ctrl reset
    case.request(None, 0x0127, [(R, 0x0000, 0, OK, hp.ID_VALUE)], ENGINE_DEFAULT, reply=default_reply, mode=4)

    # eth_tx reset while a response is written: no response, the entries after
    # the reset still run
    case.request(None, 0x0128, [(R, 0x0001, 0, OK, 0)] * 4 + [trigger(11), (W, 0x0005, 0x777, OK, 0x777)]
                 + [(R, 0x0001, 0, OK, 0)] * 4, ENGINE_DEFAULT)
    case.request(None, 0x0129, [(R, 0x0005, 0, OK, 0x777)], ENGINE_DEFAULT, reply=default_reply)

    # eth_tx held in reset, and released as the next response waits for room
    case.request(None, 0x012A, [(R, 0x0001, 0, OK, 0), trigger(12), (W, 0x0005, 0x888, OK, 0x888)],
                 ENGINE_DEFAULT)
    case.request(case.cursor + 5, 0x012B, [(R, 0x0005, 0, OK, 0x888)], ENGINE_DEFAULT, reply=default_reply)

    # Table writes across the end of a commit, the bank first and pending
    # 16 cycles later, and then the reverse order 300 ns apart
    for sequence, slot, base, bank in ((0x0131, 0x1040, 0x2100, 0), (0x0132, 0x2040, 0x2140, 1)):
        case.request(None, sequence, [(W, 0x0004, 0x10000 | slot, OK, 0x10000 | slot)]
                     + [(W, base + k, k, FLEX, k) for k in range(60)], ENGINE_DEFAULT, reply=default_reply)
        case.cursor += 6
        case.side += [f"commit {slot:04x}", ("flex", sequence, bank)]

    # ctrl reset while a commit is pending, which ctrl must learn from the
    # synchronized pending and bank alone
    case.request(None, 0x0133, [(W, 0x0004, 0x11060, OK, 0x11060), trigger(9)], ENGINE_DEFAULT)
    case.side += ["commit 1060"]
    case.request(case.cursor + 2, 0x0134, [(W, 0x2180 + k, k, FLEX, k) for k in range(64)], ENGINE_DEFAULT,
                 reply=default_reply)
    case.cursor += 6
    case.side += [("flex", 0x0134, 0)]

    # Release and source commit, at their values without a synthesis define
    case.request(None, 0x0135, [
        (R, 0x000E, 0, OK, RELEASE_UNIDENTIFIED), (R, 0x000F, 0, OK, COMMIT_UNIDENTIFIED),
        (W, 0x000E, 0, BAD, 0), (W, 0x000F, 0x12345678, BAD, 0x12345678),
    ], ENGINE_DEFAULT, reply=default_reply)

    # REPORT_FLUSH_US is clamped to 150 on bits 15:0, and one report then waits 150 us
    case.request(None, 0x0130, [
        (W, 0x0006, 151, OK, 151), (R, 0x0006, 0, OK, FLUSH_LIMIT),
        (W, 0x0006, 150, OK, 150), (R, 0x0006, 0, OK, FLUSH_LIMIT),
        (W, 0x0006, 0x00010000, OK, 0x00010000), (R, 0x0006, 0, OK, 0),
        (W, 0x0006, 0x00010005, OK, 0x00010005), (R, 0x0006, 0, OK, 5),
        (W, 0x0006, 0xFFFFFFFF, OK, 0xFFFFFFFF), (R, 0x0006, 0, OK, FLUSH_LIMIT),
    ], ENGINE_DEFAULT, reply=default_reply)
    case.flush_report_us = case.cursor + 5
    case.reports += [(case.flush_report_us, 1)]
    case.cursor += FLUSH_LIMIT + 10
    return case


# =============================================================================
# Files for the testbench
# =============================================================================

def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    cursor = START_SLOTS
    with open(os.path.join(directory, "rx_frames.txt"), "w") as out:
        for start_us, mode, raw in case.frames:
            slot = int(start_us * 1e6 // SLOT_PS)
            gap = max(16, slot - cursor)
            out.write(f"{mode} {gap} {len(raw)} " + " ".join(f"{b:02x}" for b in raw) + "\n")
            cursor += gap + len(raw) + 1 + {2: 10, 4: 60}.get(mode, 0)
    with open(os.path.join(directory, "reports.txt"), "w") as out:
        for start_us, count in case.reports:
            out.write(f"{int(start_us * 1000)} {count}\n")
    with open(os.path.join(directory, "events.txt"), "w") as out:
        for time_us, code in case.events:
            out.write(f"{int(time_us * 1000)} {code}\n")


def run_simulation(directory, end_us, rtl_dir):
    binary = os.path.join(directory, "tb_host_if.vvp")
    sources = [os.path.join(ROOT, "tb", "unit", "host", "tb_host_if.v")]
    sources += [os.path.join(rtl_dir, name) for name in RTL_FILES]
    sources += [os.path.join(ROOT, "tb", "ecp5", name) for name in ("IDDRX1F.v", "ODDRX1F.v", "DELAYF.v")]
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "tb_host_if"] + sources, check=True)
    subprocess.run(["vvp", "-n", binary, f"+case={directory}", f"+end_us={end_us}"], check=True)


RTL_FILES = ["host_if.v", "rgmii_rx.v", "rgmii_rx_train.v", "rgmii_tx.v", "mac_rx.v", "mac_tx.v", "eth_crc32.v",
             "cmd_parser.v", "reg_bus.v", "reg_bridge.v", "proc_regs.v", "mdio_master.v",
             "config_cross.v", "report_framer.v", "tx_arbiter.v", "async_fifo.v", "fifo_reset.v", "reset_sync.v", "sync_bits.v",
             "sync_pulse.v", "gray_sync.v"]


# =============================================================================
# Checks
# =============================================================================

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL:", message)
        return condition


def read_tx(directory):
    frames = []
    with open(os.path.join(directory, "tx_frames.txt")) as source:
        for line in source:
            fields = line.split()
            frames.append((int(fields[0]), bytes(int(b, 16) for b in fields[2:])))
    return frames


def resolve_flex(expected, raw, checker, flex_writes):
    """Statuses of FLEX entries from the frame received: BUSY, then OK."""
    if not any(status == FLEX for _, _, status, _ in expected["entries"]):
        return expected
    try:
        got = hp.parse_message(hp.split_frame(raw)[3])["entries"]
    except (hp.FrameError, KeyError):
        got = []
    statuses, writes = [], []
    for k, (op, address, status, data) in enumerate(expected["entries"]):
        if status == FLEX:
            status = got[k].status if k < len(got) else BUSY
            statuses.append(status)
            if status == OK:
                writes.append((address, data))
        expected["entries"][k] = (op, address, status, data)
    busy = statuses.count(BUSY)
    checker.check(busy > 0 and busy < len(statuses) and statuses == [BUSY] * busy + [OK] * (len(statuses) - busy),
                  f"response {expected['sequence']:#06x}: table writes across the commit answered {statuses}")
    flex_writes[expected["sequence"]] = writes
    return expected


def response_frame(expected, resolved):
    entries = []
    for op, address, status, data in expected["entries"]:
        data = resolved.get(data, data) if isinstance(data, str) else data
        entries.append(hp.Entry(op, address, data, status))
    payload = hp.response_payload(expected["sequence"], entries)
    return hp.ethernet_frame(expected["dst"], expected["src"], payload)


def check_case(case, directory):
    checker = Checker()
    frames = read_tx(directory)
    responses, batches = [], []
    for time_ns, raw in frames:
        kind = raw[22] if len(raw) > 22 else None
        if kind == hp.MSG_RESPONSE:
            responses.append((time_ns, raw))
        elif kind == hp.MSG_REPORTS:
            batches.append((time_ns, raw))
        else:
            checker.check(False, f"frame at {time_ns} ns of unknown type {raw[:24].hex()}")

    # ---- report batches ---------------------------------------------------------
    groups, first = [], 0
    for _, count in case.reports:
        groups.append(list(range(first, first + count)))
        first += count
    good, aborted = [], []
    for time_ns, raw in batches:
        frame = raw[8:]
        fcs_ok = len(frame) >= 64 and hp.fcs(frame[:-4]) == frame[-4:]
        (aborted if not fcs_ok else good).append((time_ns, raw))
    checker.check(len(aborted) == 1, f"{len(aborted)} aborted report batches, expected 1 (proc reset)")

    sequence_expected = 0
    received = []
    header_dropped = []
    for time_ns, raw in sorted(good + aborted):
        # The lone report follows an eth_tx reset and a ctrl reset
        lone_batch = time_ns > case.flush_report_us * 1000
        if lone_batch:
            sequence_expected = 0
        destination, source = raw[8:14], raw[14:20]
        addresses = (HOST_DEFAULT, ENGINE_DEFAULT) if lone_batch else (HOST_NEW, ENGINE_NEW)
        checker.check(destination == hp.mac_bytes(addresses[0]) and source == hp.mac_bytes(addresses[1]),
                      f"batch at {time_ns} ns addressed {destination.hex()} from {source.hex()}")
        message, zero, sequence, count, dropped = struct.unpack(">BBHHH", raw[22:30])
        checker.check(sequence == sequence_expected, f"batch sequence {sequence}, expected {sequence_expected}")
        sequence_expected = sequence + 1
        if (time_ns, raw) in aborted:
            continue
        _, _, _, payload = hp.split_frame(raw)
        parsed = hp.parse_message(payload)
        checker.check(1 <= count <= 45, f"batch of {count} reports")
        checker.check(len(raw) == 8 + max(60, 14 + 8 + 32 * count) + 4,
                      f"batch of {count} reports is {len(raw)} bytes long")
        for report in parsed["reports"]:
            index = struct.unpack(">I", report[:4])[0] & 0xFFFFFF
            checker.check(report == report_word(index), f"report {index} contents {report.hex()}")
            received.append(index)
        header_dropped.append((time_ns, count, dropped))

    # Exact grouping of the first three pushes
    counts = [count for _, count, _ in header_dropped]
    checker.check(counts[:4] == [7, 45, 45, 5], f"first batches of {counts[:4]}, expected [7, 45, 45, 5]")
    checker.check(received[:102] == list(range(102)), "first 102 reports in order")

    # Flood: a subsequence in order, the header counts every report left out
    flood = groups[3]
    flood_received = [index for index in received if flood[0] <= index <= flood[-1]]
    checker.check(flood_received == sorted(flood_received), "flood reports in order")
    missing = len(flood) - len(flood_received)
    checker.check(missing > 0, "the flood overflowed the report FIFO")
    flood_headers = [dropped for (_, _, dropped), first in
                     zip(header_dropped, [None] * len(header_dropped))]
    last_flood_batch = max(k for k, index in enumerate(received) if index <= flood[-1])
    checker.check(max(flood_headers) == missing,
                  f"batch headers count {max(flood_headers)} dropped reports, {missing} missing")

    # After the proc reset: one full batch with the count restarted
    after = groups[5]
    checker.check([i for i in received if after[0] <= i <= after[-1]] == after, "reports after the proc reset")
    checker.check(header_dropped[-2][2] == 0 and header_dropped[-2][1] == 45,
                  f"batch after the proc reset {header_dropped[-2]}, expected 45 reports and none dropped")
    del last_flood_batch

    # Clamped flush timer: a lone report leaves 150 us after it was queued
    lone = groups[6][0]
    checker.check(received[-1] == lone and header_dropped[-1][1] == 1,
                  f"last batch {header_dropped[-1]}, expected the lone report {lone}")
    wait_us = header_dropped[-1][0] / 1000 - case.flush_report_us
    checker.check(FLUSH_LIMIT <= wait_us <= FLUSH_LIMIT + 3,
                  f"lone report left {wait_us:.2f} us after it was queued, expected {FLUSH_LIMIT} to {FLUSH_LIMIT + 3}")

    resolved = {QUEUED: 7 + 45 + 50 + len(flood_received), DROPPED: missing}

    # RX_CAPTURE: LOCKED, reserved bits clear, taps and width as found
    for (time_ns, raw), expected in zip(responses, case.responses):
        for k, (_, address, _, data) in enumerate(expected["entries"]):
            if data != CAPTURE:
                continue
            try:
                value = hp.parse_message(hp.split_frame(raw)[3])["entries"][k].data
            except (hp.FrameError, KeyError, IndexError):
                value = None
            checker.check(value is not None and value & 0x800080E3 == 0x00000001,
                          f"RX_CAPTURE read {value}, expected LOCKED with reserved bits clear")
            resolved[CAPTURE] = value

    # ---- responses ---------------------------------------------------------------
    checker.check(len(responses) == len(case.responses),
                  f"{len(responses)} responses, expected {len(case.responses)}")
    flex_writes = {}
    for (time_ns, raw), expected in zip(responses, case.responses):
        expected = resolve_flex(expected, raw, checker, flex_writes)
        want = response_frame(expected, resolved)
        if expected["aborted"]:
            frame = raw[8:]
            checker.check(len(raw) < len(want) and hp.fcs(frame[:-4]) != frame[-4:]
                          and raw[:-5] == want[:len(raw) - 5],
                          f"response {expected['sequence']:#06x} should end early with a bad FCS")
        elif expected["truncated"]:
            checker.check(len(raw) < len(want) and raw == want[:len(raw)],
                          f"response {expected['sequence']:#06x} should be cut short, got {len(raw)} bytes")
        else:
            if not checker.check(raw == want, f"response {expected['sequence']:#06x} at {time_ns} ns differs"):
                print("   got ", raw.hex())
                print("   want", want.hex())

    # ---- side effects ------------------------------------------------------------
    with open(os.path.join(directory, "side.txt")) as source:
        side = [line.strip() for line in source if line.strip()]
    expected_side = []
    for line in case.side:
        if isinstance(line, tuple):
            _, sequence, bank = line
            expected_side += [f"table {address:04x} {data:08x} {bank}" for address, data in flex_writes.get(sequence, [])]
        else:
            expected_side.append(line)
    if not checker.check(side == expected_side, "side effects differ"):
        for k, (got, want) in enumerate(zip(side + [""] * len(expected_side), expected_side + [""] * len(side))):
            if got != want:
                print(f"   line {k}: got {got!r}, expected {want!r}")
                break

    print(f"{checker.passed} passed, {checker.failed} failed")
    return checker.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "host", "unit"))
    parser.add_argument("--end-us", type=int, default=0)
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="RTL directory, for runs on a modified copy")
    args = parser.parse_args()
    case = build_case()
    write_case(case, args.work)
    if not args.check_only:
        run_simulation(args.work, args.end_us or int(case.cursor + 20), args.rtl)
    sys.exit(0 if check_case(case, args.work) else 1)


if __name__ == "__main__":
    main()
