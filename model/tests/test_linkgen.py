# -----------------------------------------------------------------------------
# test_linkgen.py  Link element stream generator tests
# -----------------------------------------------------------------------------

import numpy as np
import pytest

from model import linkgen


def crc_bytes_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def random_antennas(rng, n):
    i_part = rng.integers(-2048, 2048, size=(4, n))
    q_part = rng.integers(-2048, 2048, size=(4, n))
    return i_part + 1j * q_part


# ---- CRC ---------------------------------------------------------------------
def test_crc_check_value():
    # Non-reflected CRC-32 with final inversion, check value of "123456789"
    assert crc_bytes_bitwise(b"123456789") == 0xFC891918


def test_crc_words_match_bytes():
    rng = np.random.default_rng(1)
    words = [int(w) for w in rng.integers(0, 1 << 48, size=37, dtype=np.int64)]
    data = b"".join(w.to_bytes(6, "big") for w in words)
    assert linkgen.crc32_words(words) == crc_bytes_bitwise(data)
    assert linkgen.crc32_words_bitwise(words) == linkgen.crc32_words(words)


# ---- header ------------------------------------------------------------------
def test_header_fields():
    word0, word1 = linkgen.header_words(0xA5, 0xBEEF, 63, 4, 1024, -3)
    assert word0 >> 40 == 0xA5
    assert (word0 >> 24) & 0xFFFF == 0xBEEF
    assert (word0 >> 18) & 0x3F == 63
    assert (word0 >> 16) & 0x3 == 2
    assert (word0 >> 5) & 0x7FF == 1024
    assert word0 & 0x1F == 0
    assert word1 >> 32 == 0xFFFD
    assert word1 & 0xFFFFFFFF == 0


def test_payload_order():
    antennas = np.array([[1 + 2j, 3 + 4j], [5 + 6j, 7 + 8j], [9 + 10j, 11 + 12j], [-1 - 2j, 13 + 14j]])
    words = linkgen.payload_words(antennas)
    assert len(words) == 4
    assert words[0] == (0x001002 << 24) | 0x00900A
    assert words[1] == (0x003004 << 24) | 0x00B00C
    assert words[2] == (0x005006 << 24) | 0xFFFFFE
    assert words[3] == (0x007008 << 24) | 0x00D00E


# ---- idle training pattern -----------------------------------------------------
def test_idle_pattern_per_pair():
    stream = linkgen.LinkStream()
    stream.idle(16)
    slots = linkgen.expand(stream.encoded())
    for pair in range(12):
        bits = []
        for value, _, _ in slots:
            bits += [(value >> (12 + pair)) & 1, (value >> pair) & 1]
        assert bits[:8] == [1, 0, 0, 1, 1, 0, 0, 1]
    frame_bits = []
    for _, rise, fall in slots:
        frame_bits += [rise, fall]
    assert frame_bits[:8] == [1, 0, 0, 1, 1, 0, 0, 1]


def test_idle_rotations_distinct():
    pattern = [1, 0, 0, 1]
    rotations = {tuple(pattern[k:] + pattern[:k]) for k in range(4)}
    assert len(rotations) == 4


# ---- symbols through the reference deframer ------------------------------------
@pytest.mark.parametrize("n, comb", [(1, 1), (12, 2), (300, 4), (1024, 1)])
def test_symbol_round_trip(n, comb):
    rng = np.random.default_rng(n)
    antennas = random_antennas(rng, n)
    symbol = linkgen.Symbol(slot=7, index=5, n=n, comb=comb, win_offset=-17, antennas=antennas,
                            stalls=linkgen.random_stalls(rng, n, count=5))
    stream = linkgen.LinkStream()
    stream.idle(9)
    stream.symbol(symbol)
    stream.idle(5)
    found = linkgen.deframe(linkgen.expand(stream.encoded()))
    assert len(found) == 1
    record = found[0]
    assert record["position"] == 9
    assert record["crc_ok"]
    assert (record["slot"], record["index"], record["n"]) == (7, 5, n)
    assert record["comb_code"] == linkgen.COMB_CODE[comb]
    assert record["win_offset"] == (-17) & 0xFFFF
    assert record["payload"] == linkgen.payload_words(antennas)
    assert stream.position == 9 + symbol.length() + 5


def test_stalls_are_whole_idle_elements_inside_payload():
    rng = np.random.default_rng(3)
    symbol = linkgen.Symbol(slot=0, index=0, n=8, antennas=random_antennas(rng, 8), stalls={1: 2, 17: 1})
    classes = [kind for kind, _ in symbol.elements()]
    assert classes[:4] == [linkgen.HEADER] * 4
    assert classes[4] == linkgen.PAYLOAD
    assert classes[5:7] == [linkgen.IDLE] * 2
    assert classes.count(linkgen.IDLE) == 3
    assert len(classes) == symbol.length()


def test_crc_error_detected():
    rng = np.random.default_rng(4)
    symbol = linkgen.Symbol(slot=1, index=2, n=16, antennas=random_antennas(rng, 16), crc_error=True)
    stream = linkgen.LinkStream()
    stream.symbol(symbol)
    assert not linkgen.deframe(linkgen.expand(stream.encoded()))[0]["crc_ok"]


def test_random_access_type():
    symbol = linkgen.Symbol(slot=1, index=2, n=4, symbol_type=linkgen.TYPE_RANDOM_ACCESS)
    stream = linkgen.LinkStream()
    stream.symbol(symbol)
    record = linkgen.deframe(linkgen.expand(stream.encoded()))[0]
    assert record["type"] == 0x5A and record["crc_ok"]


# ---- file format -------------------------------------------------------------------
def test_encoding_records():
    stream = linkgen.LinkStream()
    stream.idle(3)
    stream.idle(2)
    stream.stop(4)
    stream.raw(0x123456, 1, 0)
    stream.symbol(linkgen.Symbol(slot=0, index=0, n=1), start=20)
    encoded = stream.encoded()
    assert encoded[0] == 0x10000005
    assert encoded[1] == 0x20000004
    assert encoded[2] == 0x02123456
    assert encoded[3] == 0x1000000A
    assert encoded[4] >> 24 == 0x03
    assert encoded[-1] == 0xF0000000
    slots = linkgen.expand(encoded)
    assert slots[5:9] == [None] * 4
    assert len(slots) == stream.position


def test_idle_until_refuses_going_back():
    stream = linkgen.LinkStream()
    stream.idle(10)
    with pytest.raises(ValueError):
        stream.idle_until(5)
