# -----------------------------------------------------------------------------
# test_hostproto.py  Host protocol frame tests
# -----------------------------------------------------------------------------

import struct
import zlib

import pytest

from model import hostproto as hp

ENGINE = "02:00:00:00:00:01"
HOST = "02:00:00:00:00:02"


def test_fcs_residue():
    frame = hp.ethernet_frame(ENGINE, HOST, b"\x01\x02", preamble=False)
    # CRC-32 of a frame with its FCS appended leaves the standard residue
    assert zlib.crc32(frame) ^ 0xFFFFFFFF == 0xDEBB20E3


def test_padding_and_preamble():
    raw = hp.ethernet_frame(ENGINE, HOST, b"\x01")
    assert raw[:8] == bytes.fromhex("55555555555555d5")
    assert len(raw) == 8 + 64


def test_request_layout():
    entries = [hp.Entry(hp.OP_WRITE, 0x1234, 0xDEADBEEF), hp.Entry(hp.OP_READ, hp.REG_ID)]
    raw = hp.request_frame(0x0102, entries, ENGINE, HOST)
    destination, source, ethertype, payload = hp.split_frame(raw)
    assert destination == hp.mac_bytes(ENGINE) and source == hp.mac_bytes(HOST)
    assert ethertype == 0x88B5
    assert payload[:8] == bytes([0x01, 0x00, 0x01, 0x02, 0x00, 0x02, 0x00, 0x00])
    assert payload[8:16] == bytes([0x01, 0x00, 0x12, 0x34, 0xDE, 0xAD, 0xBE, 0xEF])
    assert payload[16:24] == bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00])


def test_request_entry_limit():
    with pytest.raises(ValueError):
        hp.request_payload(0, [hp.Entry(hp.OP_WRITE, 0)] * 65)


def test_response_round_trip():
    entries = [hp.Entry(hp.OP_READ, hp.REG_ID, hp.ID_VALUE, hp.STATUS_OK),
               hp.Entry(hp.OP_WRITE, 0x0150, 7, hp.STATUS_REFUSED)]
    message = hp.parse_message(hp.response_payload(9, entries))
    assert message["type"] == "response" and message["sequence"] == 9
    assert message["entries"] == entries


def test_report_batch():
    reports = [bytes(range(k, k + 32)) for k in range(3)]
    payload = struct.pack(">BBHHH", 0x82, 0, 5, 3, 1) + b"".join(reports)
    message = hp.parse_message(payload)
    assert message["type"] == "reports" and message["dropped"] == 1
    assert message["reports"] == reports


@pytest.mark.parametrize("damage", ["preamble", "fcs", "short"])
def test_bad_frames_rejected(damage):
    raw = bytearray(hp.ethernet_frame(ENGINE, HOST, b"\x81"))
    if damage == "preamble":
        raw[7] = 0x55
    elif damage == "fcs":
        raw[-1] ^= 1
    else:
        raw = raw[:40]
    with pytest.raises(hp.FrameError):
        hp.split_frame(raw)
