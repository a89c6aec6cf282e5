# -----------------------------------------------------------------------------
# window_map.py  User map, update flags and per-user period sums
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from model.power import BINS, POWER_BITS, WINDOW_ORDER, WINDOWS, scale
from model.profile_acc import RowUpdate
from model.report import (REASON_FINAL, REASON_NULL, REASON_RELEASE, REASON_RESTART,
                          REASON_SLOT_END)

USERS = 512
SYMBOLS = 64
FULL = (1 << POWER_BITS) - 1

KIND_SYMBOL = 0
KIND_NULL = 1
KIND_FLUSH = 2


# ---- host table words ----------------------------------------------------------------

@dataclass
class MapEntry:
    user: int = 0
    valid: bool = False
    first: bool = False
    last_in_slot: bool = False
    active: int = 0

    def word(self):
        return ((self.user & 0x1FF) | (int(self.valid) << 9) | (int(self.first) << 10)
                | (int(self.last_in_slot) << 11) | ((self.active & 0xFFFF) << 16))

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x1FF, bool(word >> 9 & 1), bool(word >> 10 & 1),
                   bool(word >> 11 & 1), word >> 16 & 0xFFFF)


@dataclass
class UserSettings:
    shift: int = 0
    period: int = 1
    phase: int = 0
    final: int = 0
    enable: bool = False
    target: int = 0

    def word(self):
        return ((self.shift & 15) | ((self.period - 1) & 15) << 4 | (self.phase & 15) << 8
                | (self.final & 15) << 12 | int(self.enable) << 16 | (self.target & 63) << 17)

    @classmethod
    def from_word(cls, word):
        return cls(word & 15, (word >> 4 & 15) + 1, word >> 8 & 15, word >> 12 & 15,
                   bool(word >> 16 & 1), word >> 17 & 63)


def shift_rule(updates_per_word):
    """Smallest per-user shift that keeps the period's largest word unsaturated.

    updates_per_word is the largest number of updates one profile word of
    the user can take in a period (windows per symbol x symbols per period).
    One update is below 2^35, so 2^sh >= updates / 2 keeps the word below
    2^36 - 1 with the rounding of each update.
    """
    updates = max(1, int(updates_per_word))
    return min(15, max(0, (updates - 1).bit_length() - 1))


# ---- order items and metadata ------------------------------------------------------------

@dataclass
class OrderItem:
    kind: int
    slot: int
    index: int
    bank: int = 0
    n: int = 1024
    comb: int = 0
    links_present: int = 3
    win_offset: int = 0
    latency: int = 0
    holdover: bool = False

    @property
    def antennas(self):
        return 4 * bin(self.links_present & 3).count("1")


@dataclass
class RowMeta:
    user: int
    reason: int
    shift: int
    slot: int
    sum_an: int
    sum_an2: int
    symbols: int
    slots: int
    reduced: bool
    holdover: bool
    restarted: bool
    saturated: bool
    latency_sum: int
    win_offset: int
    n_min: int = 0


@dataclass
class Period:
    sum_an: int = 0
    sum_an2: int = 0
    symbols: int = 0
    slots: int = 0
    last_slot: int = -1
    latency_sum: int = 0
    reduced: bool = False
    holdover: bool = False
    restarted: bool = False
    saturated: bool = False
    win_offset: int = 0
    n_min: int = 0

    @property
    def open(self):
        return self.symbols > 0


@dataclass
class UserState:
    period: Period = field(default_factory=Period)
    restart_pending: bool = False
    effective_slot: int = 0


@dataclass
class Batch:
    """Rows of one burst, null pass or flush, with the metadata of closed rows."""
    rows: list
    metas: dict


def pending_rows(batch):
    """The closes of a null pass, release or slot-end flush as the RTL sends them.

    Each close becomes a batch of its own on row 0. The RTL sends it later,
    from the close-pending state, but always ahead of the user's next burst,
    so only the order between users differs from the model.
    """
    result = []
    for row in batch.rows:
        meta = batch.metas[row.row]
        result.append(Batch([RowUpdate(row.user, 0, row.power, row.restart, row.last)], {0: meta}))
    return result


# ---- period position --------------------------------------------------------------------

def period_position(slot, epoch_slot, period, phase):
    """pos = (cnt_P - phase) mod P, cnt_P counting slots mod P from the epoch slot.

    The hardware counters never wrap with the slot number; this form is exact
    for 65,536 slots after the epoch and for every P that divides 65,536.
    """
    count = ((slot - epoch_slot) & 0xFFFF) % period
    return (count - phase) % period


def slot_reached(slot, effective_slot):
    return ((slot - effective_slot) & 0xFFFF) < 0x8000


# ---- engine state ------------------------------------------------------------------------

class WindowMap:
    def __init__(self, user_map, settings, epoch_slot=0):
        """user_map[bank][index][window] and settings[bank][user] are 32-bit words."""
        self.user_map = user_map
        self.settings = settings
        self.epoch_slot = epoch_slot
        self.users = [UserState() for _ in range(USERS)]
        self.step_last = None
        self.notice_slot = None

    def entry(self, bank, index, window):
        return MapEntry.from_word(int(self.user_map[bank][index][window]))

    def user_settings(self, bank, user):
        return UserSettings.from_word(int(self.settings[bank][user]))

    def position(self, settings, slot):
        return period_position(slot, self.epoch_slot, settings.period, settings.phase)

    def _last(self, entry, settings, slot):
        """Whether a window closes its period, and whether only a step notice closes it."""
        if not entry.last_in_slot:
            return False, False
        final = self.position(settings, slot) == settings.final
        cut = self.notice_slot is not None and (slot & 0xFFFF) == self.notice_slot
        return final or cut, cut and not final

    def _meta(self, user, reason, settings, slot):
        period = self.users[user].period
        return RowMeta(user, reason, settings.shift, slot & 0xFFFF, period.sum_an, period.sum_an2,
                       period.symbols, period.slots, period.reduced, period.holdover,
                       period.restarted, period.saturated, period.latency_sum, period.win_offset,
                       period.n_min)

    def _flush(self, user, reason, settings, slot, row):
        meta = self._meta(user, reason, settings, slot)
        self.users[user].period = Period()
        return RowUpdate(user, row, np.zeros(BINS, dtype=np.int64), False, True), meta

    # ---- symbol burst
    def symbol(self, item, totals):
        """Rows of one released symbol; totals[window][bin] are the 39-bit sums."""
        rows, metas = [], {}
        for window in WINDOW_ORDER:
            window = int(window)
            entry = self.entry(item.bank, item.index, window)
            if not entry.valid or not (entry.active >> (item.slot % 16)) & 1:
                continue
            settings = self.user_settings(item.bank, entry.user)
            state = self.users[entry.user]

            # restart and period sums
            restart = (entry.first and state.restart_pending
                       and slot_reached(item.slot, state.effective_slot))
            if restart:
                state.restart_pending = False
                state.period = Period(restarted=True)
            period = state.period
            if entry.first:
                antennas = item.antennas
                period.sum_an += antennas * item.n
                period.sum_an2 += antennas * item.n * item.n
                period.symbols += 1
                if period.last_slot != item.slot:
                    period.slots += 1
                    period.last_slot = item.slot
                period.latency_sum += item.latency
                period.reduced |= antennas < 8
                period.holdover |= bool(item.holdover)
                period.win_offset = item.win_offset
                period.n_min = item.n if period.n_min == 0 else min(period.n_min, item.n)

            # power and flags
            total = np.asarray(totals[window], dtype=np.int64)
            power = scale(total, settings.shift)
            rounded = total if settings.shift == 0 else \
                (total + (1 << (settings.shift - 1))) >> settings.shift
            period.saturated |= bool(np.any(rounded > FULL))
            last, cut = self._last(entry, settings, item.slot)
            rows.append(RowUpdate(entry.user, window, power, restart, last))
            if last:
                reason = REASON_RESTART if cut else REASON_FINAL
                metas[window] = self._meta(entry.user, reason, settings, item.slot)
                state.period = Period()
        return Batch(rows, metas)

    # ---- null pass
    def null_pass(self, item):
        """Flushes for the final windows of a missing or CRC-failed symbol."""
        rows, metas = [], {}
        for window in WINDOW_ORDER:
            window = int(window)
            entry = self.entry(item.bank, item.index, window)
            if not entry.valid or not (entry.active >> (item.slot % 16)) & 1:
                continue
            settings = self.user_settings(item.bank, entry.user)
            if not self._last(entry, settings, item.slot)[0]:
                continue
            if not self.users[entry.user].period.open:
                continue
            row, meta = self._flush(entry.user, REASON_NULL, settings, item.slot, window)
            rows.append(row)
            metas[window] = meta
        return Batch(rows, metas)

    # ---- slot end
    def slot_end(self, slot, bank):
        """Flushes for users whose final slot passes with the period still open.

        After a step of the slot grid, the slot-end item of the slot before
        the step (or of a later slot, whichever comes first) closes every
        open period, and so does the one of the slot that a step notice
        names. A period whose final slot passes keeps reason 2, and the
        others get reason 4.
        """
        stepped = self.step_last is not None and ((slot - self.step_last) & 0xFFFF) < 0x8000
        if stepped:
            self.step_last = None
        noticed = self.notice_slot is not None and ((slot - self.notice_slot) & 0xFFFF) < 0x8000
        if noticed:
            self.notice_slot = None
        restart = stepped or noticed
        batches = []
        for user, state in enumerate(self.users):
            if not state.period.open:
                continue
            settings = self.user_settings(bank, user)
            if self.position(settings, slot) == settings.final:
                reason = REASON_SLOT_END
            elif restart:
                reason = REASON_RESTART
            else:
                continue
            row, meta = self._flush(user, reason, settings, slot, 0)
            batches.append(Batch([row], {0: meta}))
        return batches

    def grid_step(self, slot):
        """The timebase stepped the grid, and slot is the first slot after the step."""
        self.step_last = (slot - 1) & 0xFFFF

    def step_notice(self, slot):
        """The timebase expects a step that keeps slot, from a held PPS candidate."""
        self.notice_slot = slot & 0xFFFF

    # ---- host strobes
    def confirm(self, user, effective_slot):
        self.users[user].restart_pending = True
        self.users[user].effective_slot = effective_slot & 0xFFFF

    def cancel(self, user):
        """A release strobe, passed on by the loop, drops a restart confirmed before it."""
        self.users[user].restart_pending = False

    def release(self, user, slot, bank):
        """Flush of a host release, slot being the slot of the strobe.

        The caller places it in item order just ahead of the slot-end item
        that takes the release, which is the first one sized after the
        strobe. A restart confirmed after the strobe stays pending.
        """
        state = self.users[user]
        if not state.period.open:
            return None
        row, meta = self._flush(user, REASON_RELEASE, self.user_settings(bank, user), slot, 0)
        return Batch([row], {0: meta})
