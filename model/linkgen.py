# -----------------------------------------------------------------------------
# linkgen.py  Link element streams for the left and right links
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

# ---- element classes and stream records ---------------------------------------
PAYLOAD = 0
HEADER = 1
IDLE = 2
RAW = 3
STOP = 4

TYPE_PILOT = 0xA5
TYPE_RANDOM_ACCESS = 0x5A

IDLE_EVEN = 0xFFF000
IDLE_ODD = 0x000FFF

RECORD_ELEMENT = 0x0
RECORD_IDLE = 0x1
RECORD_STOP = 0x2
RECORD_END = 0xF
RECORD_COUNT_MAX = (1 << 28) - 1

COMB_CODE = {1: 0, 2: 1, 4: 2}
MASK48 = (1 << 48) - 1


# ---- CRC-32 over 48-bit words ------------------------------------------------
def _crc_table():
    table = np.zeros(256, dtype=np.uint64)
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table[byte] = crc
    return [int(value) for value in table]


_CRC_TABLE = _crc_table()


def crc32_words(words):
    """CRC-32, polynomial 0x04C11DB7, non-reflected, MSB of each word first."""
    crc = 0xFFFFFFFF
    for word in words:
        word = int(word) & MASK48
        for shift in range(40, -8, -8):
            byte = (word >> shift) & 0xFF
            crc = ((crc << 8) & 0xFFFFFFFF) ^ _CRC_TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def crc32_words_bitwise(words):
    """Bit-serial form of crc32_words, kept as an independent check."""
    crc = 0xFFFFFFFF
    for word in words:
        word = int(word) & MASK48
        for bit in range(47, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


# ---- header and payload words ------------------------------------------------
def header_words(symbol_type, slot, index, comb, n, win_offset, comb_code=None):
    """Header words 0 and 1. comb_code overrides the code from comb (errors)."""
    code = COMB_CODE[comb] if comb_code is None else comb_code
    word0 = ((symbol_type & 0xFF) << 40) | ((slot & 0xFFFF) << 24) | ((index & 0x3F) << 18) \
        | ((code & 0x3) << 16) | ((n & 0x7FF) << 5)
    word1 = (win_offset & 0xFFFF) << 32
    return [word0, word1]


def element(i_value, q_value):
    return ((int(i_value) & 0xFFF) << 12) | (int(q_value) & 0xFFF)


def payload_words(antennas):
    """Payload words of one link. antennas: (4, N) complex ints, 12-bit parts.

    Word k < N carries antennas 0 and 2, word N + k antennas 1 and 3.
    """
    antennas = np.asarray(antennas)
    i_part = np.real(antennas).astype(np.int64) & 0xFFF
    q_part = np.imag(antennas).astype(np.int64) & 0xFFF
    elements = (i_part << 12) | q_part
    first = (elements[0] << 24) | elements[2]
    second = (elements[1] << 24) | elements[3]
    return [int(word) for word in np.concatenate([first, second])]


def word_elements(word):
    return [(word >> 24) & 0xFFFFFF, word & 0xFFFFFF]


def trailer_word(crc):
    return (crc & 0xFFFFFFFF) << 16


# ---- symbol ------------------------------------------------------------------
@dataclass
class Symbol:
    slot: int
    index: int
    n: int
    comb: int = 1
    win_offset: int = 0
    symbol_type: int = TYPE_PILOT
    antennas: np.ndarray = None          # (4, n) complex, 12-bit I and Q
    stalls: dict = field(default_factory=dict)   # element position after header -> idle count
    crc_error: bool = False
    comb_code: int = None                # header error when 3
    n_field: int = None                  # header N field when it differs from n
    cut: int = None                      # payload elements sent before the next header

    def words(self):
        n_field = self.n if self.n_field is None else self.n_field
        header = header_words(self.symbol_type, self.slot, self.index, self.comb, n_field,
                              self.win_offset, self.comb_code)
        if self.antennas is None:
            payload = [0] * (2 * self.n)
        else:
            payload = payload_words(self.antennas)
        crc = crc32_words(header + payload)
        if self.crc_error:
            crc ^= 0x00010000
        return header, payload, trailer_word(crc)

    def elements(self):
        """(class, value) pairs of the symbol with its stalls, header first."""
        header, payload, trailer = self.words()
        out = []
        for word in header:
            out += [(HEADER, value) for value in word_elements(word)]
        body = []
        for word in payload + [trailer]:
            body += word_elements(word)
        if self.cut is not None:
            body = body[:self.cut]
        for position, value in enumerate(body):
            stall = self.stalls.get(position, 0)
            out += [(IDLE, 0)] * stall
            out.append((PAYLOAD, value))
        return out

    def length(self):
        if self.cut is not None:
            return 4 + self.cut + sum(count for position, count in self.stalls.items() if position < self.cut)
        return 4 + 4 * self.n + 2 + sum(self.stalls.values())


def random_stalls(rng, n, count, longest=3, inside_payload=True):
    """Stall positions between payload elements (never before the first)."""
    last = 4 * n if inside_payload else 4 * n + 2
    stalls = {}
    if last <= 1:
        return stalls
    for position in rng.integers(1, last, size=count):
        stalls[int(position)] = stalls.get(int(position), 0) + int(rng.integers(1, longest + 1))
    return stalls


# ---- stream ------------------------------------------------------------------
class LinkStream:
    """Element stream of one link, one entry per forwarded-clock period."""

    def __init__(self):
        self.records = []       # (kind, value or count)
        self.position = 0       # element slots written so far
        self.symbols = []       # (start element, Symbol)

    def idle(self, count):
        if count <= 0:
            return
        if self.records and self.records[-1][0] == IDLE:
            self.records[-1] = (IDLE, self.records[-1][1] + count)
        else:
            self.records.append((IDLE, count))
        self.position += count

    def idle_until(self, position):
        if position < self.position:
            raise ValueError(f"link stream already at element {self.position}, asked for {position}")
        self.idle(position - self.position)

    def stop(self, count):
        """Forwarded clock stopped for count element periods, data held."""
        self.records.append((STOP, count))
        self.position += count

    def raw(self, value, frame_rise, frame_fall):
        self.records.append((RAW, (value & 0xFFFFFF) | (frame_rise << 25) | (frame_fall << 24)))
        self.position += 1

    def symbol(self, symbol, start=None, until=None):
        """Elements of one symbol, ended at element until if one is given."""
        if start is not None:
            self.idle_until(start)
        self.symbols.append((self.position, symbol))
        for kind, value in symbol.elements():
            if until is not None and self.position >= until:
                break
            if kind == IDLE:
                self.idle(1)
            else:
                self.records.append((kind, value))
                self.position += 1
        return self.position

    def encoded(self):
        """Records as 32-bit words, the testbench file format."""
        out = []
        for kind, value in self.records:
            if kind == PAYLOAD:
                out.append(value & 0xFFFFFF)
            elif kind == HEADER:
                out.append(0x03000000 | (value & 0xFFFFFF))
            elif kind == RAW:
                out.append(value & 0x03FFFFFF)
            else:
                code = RECORD_IDLE if kind == IDLE else RECORD_STOP
                while value > 0:
                    chunk = min(value, RECORD_COUNT_MAX)
                    out.append((code << 28) | chunk)
                    value -= chunk
        out.append(RECORD_END << 28)
        return out

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("// Generated by model/linkgen.py, link element stream\n")
            handle.write("\n".join(f"{word:08x}" for word in self.encoded()))
            handle.write("\n")


# ---- decoding, used by the tests ---------------------------------------------
def expand(encoded):
    """Element slots (value, frame_rise, frame_fall) from the file format,
    idle alternating by absolute element position. Stopped-clock periods
    give None."""
    out = []
    for word in encoded:
        code = word >> 28
        if code == RECORD_ELEMENT:
            out.append((word & 0xFFFFFF, (word >> 25) & 1, (word >> 24) & 1))
        elif code == RECORD_IDLE:
            for _ in range(word & RECORD_COUNT_MAX):
                even = len(out) % 2 == 0
                out.append((IDLE_EVEN if even else IDLE_ODD, 1 if even else 0, 0 if even else 1))
        elif code == RECORD_STOP:
            out += [None] * (word & RECORD_COUNT_MAX)
        elif code == RECORD_END:
            break
    return out


def deframe(slots):
    """Reference deframer: symbols found in a list of element slots."""
    found = []
    position = 0
    while position < len(slots):
        slot = slots[position]
        if slot is None or (slot[1], slot[2]) != (1, 1):
            position += 1
            continue
        header = [slots[position + k][0] for k in range(4)]
        if any((slots[position + k][1], slots[position + k][2]) != (1, 1) for k in range(4)):
            found.append({"error": "header", "position": position})
            position += 1
            continue
        word0 = (header[0] << 24) | header[1]
        word1 = (header[2] << 24) | header[3]
        n = (word0 >> 5) & 0x7FF
        body = []
        cursor = position + 4
        while len(body) < 4 * n + 2 and cursor < len(slots):
            slot = slots[cursor]
            cursor += 1
            if slot is None:
                continue
            if (slot[1], slot[2]) in ((1, 0), (0, 1)):
                continue
            body.append(slot[0])
        words = [(body[2 * k] << 24) | body[2 * k + 1] for k in range(len(body) // 2)]
        crc = words[-1] >> 16 if words else None
        found.append({
            "position": position,
            "type": word0 >> 40,
            "slot": (word0 >> 24) & 0xFFFF,
            "index": (word0 >> 18) & 0x3F,
            "comb_code": (word0 >> 16) & 0x3,
            "n": n,
            "win_offset": word1 >> 32,
            "payload": words[:-1],
            "crc_ok": crc == crc32_words([word0, word1] + words[:-1]),
        })
        position = cursor
    return found
