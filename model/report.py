# -----------------------------------------------------------------------------
# report.py  32-byte report packing and unpacking
# -----------------------------------------------------------------------------

import struct
from dataclasses import dataclass, fields

REASON_FINAL = 0
REASON_NULL = 1
REASON_SLOT_END = 2
REASON_RELEASE = 3
REASON_RESTART = 4

FLAG_BITS = {
    "detected": 0,
    "reduced": 1,
    "holdover": 2,
    "proposal_valid": 3,
    "proposal_repeated": 4,
    "saturated": 5,
    "restarted": 6,
    "command_in_effect": 7,
}


@dataclass
class Report:
    user: int = 0
    reason: int = 0
    shift: int = 0
    slot: int = 0
    slots: int = 0
    symbols: int = 0
    flags: int = 0
    delay: int = 0
    sinr: int = 0
    peak_log2: int = 0
    floor_log2: int = 0
    sum_an: int = 0
    sequence: int = 0
    win_offset: int = 0
    latency: int = 0
    step: int = 0
    effective_slot: int = 0
    n_eff: int = 0


# ---- field layout: word, high bit, low bit, signed ----------------------------------
LAYOUT = {
    "user":           (0, 31, 23, False),
    "reason":         (0, 22, 20, False),
    "shift":          (0, 19, 16, False),
    "slot":           (0, 15, 0, False),
    "slots":          (1, 31, 27, False),
    "symbols":        (1, 26, 16, False),
    "flags":          (1, 15, 0, False),
    "delay":          (2, 31, 16, False),
    "sinr":           (2, 15, 0, True),
    "peak_log2":      (3, 31, 16, False),
    "floor_log2":     (3, 15, 0, False),
    "sum_an":         (4, 31, 8, False),
    "sequence":       (4, 7, 0, False),
    "win_offset":     (5, 31, 16, True),
    "latency":        (5, 15, 0, False),
    "step":           (6, 31, 16, True),
    "effective_slot": (6, 15, 0, False),
    "n_eff":          (7, 31, 21, False),
}


def pack(report):
    """Report as 32 bytes, word 0 first, big-endian."""
    words = [0] * 8
    for name, (word, high, low, _) in LAYOUT.items():
        width = high - low + 1
        words[word] |= (int(getattr(report, name)) & ((1 << width) - 1)) << low
    return struct.pack(">8I", *words)


def unpack(data):
    words = struct.unpack(">8I", bytes(data))
    values = {}
    for name, (word, high, low, signed) in LAYOUT.items():
        width = high - low + 1
        value = (words[word] >> low) & ((1 << width) - 1)
        if signed and value >= 1 << (width - 1):
            value -= 1 << width
        values[name] = value
    return Report(**values)


def words(report):
    """The eight 32-bit words, word 0 first (report_data[255:224] = word 0)."""
    return list(struct.unpack(">8I", pack(report)))


def flag_word(**flags):
    value = 0
    for name, on in flags.items():
        if on:
            value |= 1 << FLAG_BITS[name]
    return value


def flag_set(report, name):
    return bool((report.flags >> FLAG_BITS[name]) & 1)


# ---- assembly ------------------------------------------------------------------------

def make_report(meta, result, loop):
    """Report from a row's metadata, its estimator result and the loop output."""
    flags = flag_word(
        detected=result.detected,
        reduced=meta.reduced,
        holdover=meta.holdover,
        proposal_valid=loop.proposal_valid,
        proposal_repeated=loop.proposal_repeated,
        saturated=result.saturated or meta.saturated,
        restarted=meta.restarted,
        command_in_effect=loop.command_in_effect,
    )
    return Report(
        user=meta.user,
        reason=meta.reason,
        shift=meta.shift,
        slot=meta.slot & 0xFFFF,
        slots=meta.slots,
        symbols=meta.symbols,
        flags=flags,
        delay=result.delay,
        sinr=result.sinr,
        peak_log2=result.peak_log2,
        floor_log2=result.floor_log2,
        sum_an=meta.sum_an,
        sequence=loop.sequence,
        win_offset=meta.win_offset,
        latency=meta.latency_sum // meta.symbols if meta.symbols else 0,
        step=loop.step,
        effective_slot=loop.effective_slot,
        n_eff=result.n_eff,
    )


def field_names():
    return [item.name for item in fields(Report)]
