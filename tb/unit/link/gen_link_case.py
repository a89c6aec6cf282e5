#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_link_case.py  Link element stream and expected receiver outputs
# -----------------------------------------------------------------------------
"""Expand a link test scenario into the files read by tb_link_rx.v."""

import argparse
import json
import os
import random

POLYNOMIAL = 0x04C11DB7
TYPE_PILOT = 0xA5
TYPE_ACCESS = 0x5A

IDLE_ELEMENTS = (0x2FFF000, 0x1000FFF)  # {F_r, F_f, I, Q}
ACTION_CODES = {
    "link_reset": 1,
    "proc_reset": 2,
    "check_counters": 3,
    "stall_on": 4,
    "stall_off": 5,
    "retrain": 6,
    "timed_on": 7,
    "timed_off": 8,
}


def crc_bits(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> bit)) & 1
        crc = ((crc << 1) & 0xFFFFFFFF) ^ (POLYNOMIAL if feedback else 0)
    return crc


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc_bits(crc, word, 48)
    return crc ^ 0xFFFFFFFF


def check_crc():
    # CRC-32/BZIP2 uses the same polynomial, order and inversion
    crc = 0xFFFFFFFF
    for byte in b"123456789":
        crc = crc_bits(crc, byte, 8)
    assert crc ^ 0xFFFFFFFF == 0xFC891918, "CRC-32 check value mismatch"


def element(frame, word_half):
    return (frame << 24) | word_half


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.elements = []
        self.idle_phase = 0

    def idle(self, count):
        for _ in range(count):
            self.elements.append(IDLE_ELEMENTS[self.idle_phase])
            self.idle_phase ^= 1

    def push(self, frame, value):
        self.elements.append(element(frame, value))


def build(scenario):
    rng = random.Random(scenario["seed"])
    stream = Stream(rng)
    actions = []
    records = []
    data = []
    counters = dict(crc=0, header=0, access=0, overflow=0, training=1, pilot=0, aborted=0)

    for item in scenario["items"]:
        if "idle" in item:
            stream.idle(item["idle"])
            continue
        if "action" in item:
            code = ACTION_CODES[item["action"]]
            argument = item.get("cycles", 0)
            position = len(stream.elements) + item.get("offset", 0)
            expected = dict(counters) if item["action"] == "check_counters" else None
            actions.append((position, code, argument, expected))
            if item["action"] == "link_reset":
                counters = dict(crc=0, header=0, access=0, overflow=0, training=1,
                                pilot=0, aborted=0)
            if item["action"] == "retrain":
                counters["training"] += 1
            continue

        symbol = item["symbol"]
        kind = symbol.get("kind", "pilot")
        type_code = {"pilot": TYPE_PILOT, "access": TYPE_ACCESS}.get(kind, 0x33)
        n = symbol["n"]
        header0 = ((type_code << 40) | ((symbol["slot"] & 0xFFFF) << 24)
                   | ((symbol["index"] & 0x3F) << 18) | ((symbol.get("comb", 0) & 3) << 16)
                   | ((n & 0x7FF) << 5))
        offset = symbol.get("offset", 0) & 0xFFFF
        header1 = offset << 32
        payload = [(rng.getrandbits(24) << 24) | rng.getrandbits(24) for _ in range(2 * n)]
        crc = crc32_words([header0, header1] + payload)
        if symbol.get("crc_error"):
            crc ^= 1 << rng.randrange(32)
        trailer = crc << 16
        expect = symbol.get("expect", "record")

        # Header, never with idle inside unless the case asks for it
        start = len(stream.elements)
        header_elements = [header0 >> 24, header0 & 0xFFFFFF, header1 >> 24, header1 & 0xFFFFFF]
        for position, value in enumerate(header_elements):
            if symbol.get("idle_in_header") and position == 2:
                stream.idle(1)
            stream.push(3, value)

        # Payload with stalls of whole idle elements
        body = payload[: symbol["truncate"]] if "truncate" in symbol else payload + [trailer]
        body_elements = []
        for word in body:
            body_elements += [word >> 24, word & 0xFFFFFF]
        stall_at = {}
        for _ in range(symbol.get("stalls", 0)):
            stall_at[rng.randrange(len(body_elements) + 1)] = rng.randrange(1, 8)
        for _ in range(symbol.get("stall_elements", 0)):
            position = rng.randrange(1, len(body_elements))
            stall_at[position] = stall_at.get(position, 0) + 1
        for position, value in enumerate(body_elements):
            if position in stall_at:
                stream.idle(stall_at[position])
            stream.push(0, value)

        # Expected outputs and counters
        if kind == "access":
            counters["access"] += 1
            counters["crc"] += bool(symbol.get("crc_error"))
        elif kind != "pilot":
            counters["header"] += 1
        elif symbol.get("idle_in_header"):
            # Both fragments on either side of the idle element are short headers
            counters["header"] += 2
        elif expect in ("record", "optional", "overflow"):
            # Only a committed symbol leaves words in the data FIFO
            if "truncate" in symbol:
                counters["aborted"] += 1
                crc_ok = 0
            elif expect == "overflow":
                counters["overflow"] += 1
                counters["crc"] += bool(symbol.get("crc_error"))
                crc_ok = 0
            else:
                crc_ok = 0 if symbol.get("crc_error") else 1
                counters["crc"] += 1 - crc_ok
                counters["pilot"] += crc_ok
            records.append(dict(optional=int(expect == "optional"), crc_ok=crc_ok,
                                overflow=int(expect == "overflow"),
                                slot=symbol["slot"] & 0xFFFF, index=symbol["index"] & 0x3F,
                                n=n, comb=symbol.get("comb", 0), offset=offset,
                                start=start, data_offset=len(data)))
            if crc_ok:
                data += payload
    return stream.elements, actions, records, data, counters


def write_hex(path, title, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by tb/unit/link/gen_link_case.py from %s\n" % title)
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    check_crc()
    with open(arguments.scenario) as handle:
        scenario = json.load(handle)
    elements, actions, records, data, _ = build(scenario)
    title = os.path.basename(arguments.scenario)
    os.makedirs(arguments.out, exist_ok=True)

    write_hex(os.path.join(arguments.out, "stream.hex"), title,
              ["%07x" % value for value in elements])
    write_hex(os.path.join(arguments.out, "data.hex"), title,
              ["%012x" % value for value in data] or ["000000000000"])

    # Record line: optional, status (bit 0 crc_ok, bit 1 overflow), slot, index,
    # n, comb, offset, start, data offset
    write_hex(os.path.join(arguments.out, "records.hex"), title,
              ["%x %x %04x %02x %03x %x %04x %08x %08x" % (
                  r["optional"], r["crc_ok"] | r["overflow"] << 1, r["slot"], r["index"], r["n"], r["comb"],
                  r["offset"], r["start"], r["data_offset"]) for r in records])

    # Action line: element, code, argument, then seven expected counters
    lines = []
    for position, code, argument, counters in actions:
        values = [0] * 7
        if counters:
            values = [counters[key] for key in
                      ("crc", "header", "access", "overflow", "training", "pilot", "aborted")]
        lines.append("%08x %02x %08x " % (position, code, argument)
                     + " ".join("%08x" % value for value in values))
    write_hex(os.path.join(arguments.out, "actions.hex"), title, lines)

    skew = scenario["skew_ps"]
    with open(os.path.join(arguments.out, "case.vh"), "w") as handle:
        handle.write("// Generated by tb/unit/link/gen_link_case.py from %s\n" % title)
        handle.write("localparam integer ELEMENTS = %d;\n" % len(elements))
        handle.write("localparam integer RECORDS = %d;\n" % len(records))
        handle.write("localparam integer WORDS = %d;\n" % max(len(data), 1))
        handle.write("localparam integer ACTIONS = %d;\n" % len(actions))
        handle.write("localparam real ELEMENT_PS = %.4f;\n" % scenario["element_ps"])
        handle.write("localparam real PROC_PS = %.4f;\n" % scenario["proc_ps"])
        for pair, value in enumerate(skew):
            handle.write("localparam real SKEW%d_PS = %.1f;\n" % (pair, value))


if __name__ == "__main__":
    main()
