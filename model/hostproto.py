# -----------------------------------------------------------------------------
# hostproto.py  Host protocol frames over gigabit Ethernet
# -----------------------------------------------------------------------------

import struct
import zlib
from dataclasses import dataclass

ETHERTYPE = 0x88B5
PREAMBLE = bytes([0x55] * 7 + [0xD5])
MIN_FRAME = 60                       # without FCS

MSG_REQUEST = 0x01
MSG_RESPONSE = 0x81
MSG_REPORTS = 0x82

OP_WRITE = 0x01
OP_READ = 0x02

STATUS_OK = 0
STATUS_REFUSED = 1
STATUS_TIMEOUT = 2
STATUS_BAD_ADDRESS = 3
STATUS_BUSY = 4
STATUS_NAMES = {0: "OK", 1: "REFUSED", 2: "TIMEOUT", 3: "BAD_ADDRESS", 4: "BUSY"}
STATUS_NAMES_BY_TEXT = {name: code for code, name in STATUS_NAMES.items()}

MAX_ENTRIES = 64
MAX_REPORTS = 45
REPORT_BYTES = 32

# ---- register map --------------------------------------------------------------
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_SLOT_CONFIG = 0x0003
REG_COMMIT = 0x0004
REG_EPOCH_SLOT = 0x0005
REG_REPORT_FLUSH_US = 0x0006
REG_ENGINE_MAC_HI = 0x0007
REG_ENGINE_MAC_LO = 0x0008
REG_HOST_MAC_HI = 0x0009
REG_HOST_MAC_LO = 0x000A
REG_SLOT_NUMBER = 0x000B
REG_TA_CONFIRM = 0x0020
REG_TA_CANCEL = 0x0021
REG_USER_RELEASE = 0x0022
REG_TA_CONFIRM_SLOT = 0x0023
REG_DETECT_THRESHOLD = 0x0024
REG_TA_STEP_THRESHOLD = 0x0025
REG_TIMEBASE = 0x0030
REG_PPS_TIMEOUT = 0x0038
REG_LINK_L = 0x0100
REG_LINK_R = 0x0200
REG_USER_MAP = 0x1000
REG_USER_SETTINGS = 0x2000
REG_DESCRIPTORS = 0x3000

ID_VALUE = 0x53544101


def user_map_address(index, window):
    return REG_USER_MAP + 16 * index + window


def descriptor_address(index, word):
    return REG_DESCRIPTORS + 4 * index + word


# ---- frame check sequence ------------------------------------------------------
def fcs(data):
    """Ethernet FCS bytes, sent least significant byte first."""
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def mac_bytes(mac):
    if isinstance(mac, int):
        return mac.to_bytes(6, "big")
    return bytes(int(part, 16) for part in mac.split(":"))


def ethernet_frame(destination, source, payload, preamble=True):
    """Frame with padding and FCS, preamble and SFD in front when asked."""
    body = mac_bytes(destination) + mac_bytes(source) + struct.pack(">H", ETHERTYPE) + bytes(payload)
    if len(body) < MIN_FRAME:
        body += bytes(MIN_FRAME - len(body))
    frame = body + fcs(body)
    return (PREAMBLE + frame) if preamble else frame


class FrameError(ValueError):
    pass


def split_frame(raw):
    """Check preamble, SFD and FCS. Returns (destination, source, ethertype, payload)."""
    raw = bytes(raw)
    if raw[:8] != PREAMBLE:
        raise FrameError(f"bad preamble or SFD {raw[:8].hex()}")
    frame = raw[8:]
    if len(frame) < MIN_FRAME + 4:
        raise FrameError(f"runt frame of {len(frame)} bytes")
    if fcs(frame[:-4]) != frame[-4:]:
        raise FrameError(f"FCS {frame[-4:].hex()} should be {fcs(frame[:-4]).hex()}")
    destination = frame[0:6]
    source = frame[6:12]
    (ethertype,) = struct.unpack(">H", frame[12:14])
    return destination, source, ethertype, frame[14:-4]


# ---- register requests and responses --------------------------------------------
@dataclass
class Entry:
    op: int
    address: int
    data: int = 0
    status: int = 0


def request_payload(sequence, entries):
    if not 0 < len(entries) <= MAX_ENTRIES:
        raise ValueError(f"a request holds 1 to {MAX_ENTRIES} entries, not {len(entries)}")
    out = struct.pack(">BBHHH", MSG_REQUEST, 0, sequence & 0xFFFF, len(entries), 0)
    for entry in entries:
        out += struct.pack(">BBHI", entry.op, 0, entry.address & 0xFFFF, entry.data & 0xFFFFFFFF)
    return out


def request_frame(sequence, entries, engine_mac, host_mac):
    return ethernet_frame(engine_mac, host_mac, request_payload(sequence, entries))


def response_payload(sequence, entries):
    out = struct.pack(">BBHHH", MSG_RESPONSE, 0, sequence & 0xFFFF, len(entries), 0)
    for entry in entries:
        out += struct.pack(">BBHI", entry.op, entry.status, entry.address & 0xFFFF, entry.data & 0xFFFFFFFF)
    return out


def parse_message(payload):
    """Decode a response or report batch payload into a dict."""
    if len(payload) < 8:
        raise FrameError(f"payload of {len(payload)} bytes has no message header")
    message, zero, sequence, count, dropped = struct.unpack(">BBHHH", payload[:8])
    body = payload[8:]
    if message == MSG_RESPONSE:
        if len(body) < 8 * count:
            raise FrameError(f"response with {count} entries has only {len(body)} bytes")
        entries = []
        for k in range(count):
            op, status, address, data = struct.unpack(">BBHI", body[8 * k:8 * k + 8])
            entries.append(Entry(op, address, data, status))
        return {"type": "response", "sequence": sequence, "entries": entries, "reserved": (zero, dropped)}
    if message == MSG_REPORTS:
        if count > MAX_REPORTS:
            raise FrameError(f"report batch with {count} reports, at most {MAX_REPORTS} allowed")
        if len(body) < REPORT_BYTES * count:
            raise FrameError(f"report batch with {count} reports has only {len(body)} bytes")
        reports = [bytes(body[REPORT_BYTES * k:REPORT_BYTES * (k + 1)]) for k in range(count)]
        return {"type": "reports", "sequence": sequence, "dropped": dropped, "reports": reports,
                "reserved": zero}
    raise FrameError(f"unknown message type 0x{message:02x}")
