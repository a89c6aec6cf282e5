# -----------------------------------------------------------------------------
# ta_loop.py  Per-user timing-advance loop and proposals
# -----------------------------------------------------------------------------

from dataclasses import dataclass

from model.report import REASON_RELEASE

USERS = 512
TA_THRESHOLD = 1024         # TA_STEP_THRESHOLD reset, one bin in Q6.10
THRESHOLD_BITS = 17
FILTER_BITS = 18
STEP_BITS = 16
RELEASE_REACH = 256         # slots around a release strobe in which a report can be in flight


@dataclass
class LoopState:
    filtered: int = 0       # Q6.10 bins
    pending: bool = False
    awaiting: bool = False
    step: int = 0           # Q10.6 bins
    sequence: int = 0
    effective_slot: int = 0     # slot of the release strobe while released is set
    released: bool = False


@dataclass
class LoopOutput:
    proposal_valid: bool
    proposal_repeated: bool
    command_in_effect: bool
    step: int
    sequence: int
    effective_slot: int


# ---- arithmetic ---------------------------------------------------------------

def _sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def slot_reached(slot, effective_slot):
    """16-bit serial-number comparison slot >= effective_slot."""
    return ((slot - effective_slot) & 0xFFFF) < 0x8000


def gain_shift(sinr):
    """Filter shift from SINR in Q8.8: 1 from 10 dB, 2 from 0 dB, else 3."""
    if sinr >= 2560:
        return 1
    if sinr >= 0:
        return 2
    return 3


def new_states():
    return [LoopState() for _ in range(USERS)]


def before_release(state, slot, now):
    """A report that closed in the slot of the release strobe or before it, and reaches the loop after it."""
    age = (state.effective_slot - slot) & 0xFFFF
    since = (now - state.effective_slot) & 0xFFFF
    return state.released and age < RELEASE_REACH and since < RELEASE_REACH


# ---- report update -----------------------------------------------------------------

def on_report(state, delay, sinr, detected, target_bin, slot, restarted=False, enabled=True,
              step_threshold=TA_THRESHOLD, reason=0, now=None):
    """Advance one user's loop with a report; returns (new state, output).

    restarted is report flag 6. A confirmed command takes effect only with a
    restarted period, because only then do the data follow the new timing.
    Until it does, the filter and the proposal wait.

    enabled is settings bit 16. A disabled user's filter still runs, but it
    gets no proposal and a pending one is withdrawn, so the report carries
    none. step_threshold is the TA_STEP_THRESHOLD register.

    reason is the close reason and now the slot counter when the loop takes
    the report. The release close, and a report closed before the release
    strobe, leave the state as it is and carry no proposal.
    """
    state = LoopState(**vars(state))
    in_effect = False

    # release
    earlier = before_release(state, slot, slot if now is None else now)
    if not earlier:
        if state.released:
            state.effective_slot = 0
        state.released = False
    if earlier or reason == REASON_RELEASE:
        return state, LoopOutput(False, False, False, 0, state.sequence,
                                 0 if state.released else state.effective_slot)

    # command takes effect
    if state.awaiting and restarted and slot_reached(slot, state.effective_slot):
        state.awaiting = False
        state.filtered = _sat(state.filtered - (state.step << 4), FILTER_BITS)
        in_effect = True
    waiting = state.awaiting and not restarted

    # filter
    if detected and not waiting:
        error = delay - (target_bin << 10)
        update = _round_shift(error - state.filtered, gain_shift(sinr))
        state.filtered = _sat(state.filtered + update, FILTER_BITS)

    # proposal
    fresh = False
    threshold = step_threshold & ((1 << THRESHOLD_BITS) - 1)
    if not enabled:
        state.pending = False
    elif detected and not state.pending and not state.awaiting \
            and abs(state.filtered) >= threshold:
        state.step = _sat(_round_shift(state.filtered, 4), STEP_BITS)
        state.sequence = (state.sequence + 1) & 0xFF
        state.pending = True
        fresh = True

    output = LoopOutput(
        proposal_valid=state.pending,
        proposal_repeated=state.pending and not fresh,
        command_in_effect=in_effect,
        step=state.step if state.pending else 0,
        sequence=state.sequence,
        effective_slot=state.effective_slot,
    )
    return state, output


# ---- host commands -------------------------------------------------------------------

def matches(state, sequence):
    """A confirmation or cancel acts only on the pending proposal it names.

    sequence None stands for the single-register form without a sequence.
    """
    return state.pending and (sequence is None or (sequence & 0xFF) == state.sequence)


def on_confirm(state, effective_slot, sequence=None):
    state = LoopState(**vars(state))
    if matches(state, sequence):
        state.pending = False
        state.awaiting = True
        state.effective_slot = effective_slot & 0xFFFF
    return state


def on_cancel(state, sequence=None):
    state = LoopState(**vars(state))
    if matches(state, sequence):
        state.pending = False
    return state


def on_release(state, slot):
    """Clear the state at the strobe and keep its slot until the next report."""
    return LoopState(released=True, effective_slot=slot & 0xFFFF)
