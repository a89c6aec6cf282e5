#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# io_rx_reach.py  Reach of the RGMII receive sample at both grades
# -----------------------------------------------------------------------------

import argparse
import copy
import json
import re
import sys
import textwrap
from pathlib import Path

import device_figures
import io_budget

LAST_TAP = io_budget.LINK_TAPS - 1

# Static RXC delay and the placement from two observations, as the budget emulates them
RX_CLOCK_TAPS   = io_budget.RX_CLOCK_TAPS
RX_PLACE_OFFSET = io_budget.RX_PLACE_OFFSET
RX_GAP_TAPS     = io_budget.RX_GAP_TAPS
RX_SFD_LOW_TAP  = io_budget.RX_SFD_LOW_TAP
RX_MIDDLE_TAP   = io_budget.RX_MIDDLE_TAP
SKEW_STEPS      = io_budget.RX_SKEW_STEPS

# Release 2.0 placement from the RX_CTL edge alone
RELEASE_RISE_OFFSET = 65
RELEASE_FALL_OFFSET = 87
RELEASE_FREE_TAP    = 87
RELEASE_MIDDLE_TAP  = 64

# Static RXC delays tried for each rule
CLOCK_TAP_CHOICES = (0, 64, 96, 112, 120, 127)

FIX_RXC_ROUTE = Path(__file__).resolve().parents[1] / "flow" / "fix_rxc_route.py"

# Receive figures the reach depends on, besides the routed delays
FIGURES = ["rgmii_period", "rgmii_duty_min", "phy_rx_skew", "phy_rx_pin_skew", "rgmii_board_skew",
           "rx_network_delay", "rx_network_range", "rx_network_spread", "delay_tap_min", "delay_tap_max"]


class ReachError(Exception):
    pass


grid = io_budget.rx_grid
bisect = io_budget.bisect


# ==== Release rule ============================================================

def release_training(start, high, tap, period):
    """Data taps in use after placement, and the kind of edge placed from.

    start is the sample offset of RX_CTL at probe tap 0. Follows the search,
    placement, tracking and sweep rules of the training tap for tap.
    """
    last = io_budget.LINK_TAPS - 1

    def phase(probe):
        return 1 if (start - probe * tap) % period > period - high else 0

    low_phase = phase(0)
    if phase(last) == low_phase:
        eye = phase(RELEASE_FREE_TAP)
        data = RELEASE_MIDDLE_TAP if eye else RELEASE_FREE_TAP
        probe, edge_seen, offset, kind = RELEASE_FREE_TAP, False, 0, "none"
        probe_above = probe >= data
    else:
        low, edge = 0, last
        while edge != low + 1:
            middle = low + (edge - low) // 2
            if phase(middle) == low_phase:
                low = middle
            else:
                edge = middle
        falling = low_phase == 1
        step = RELEASE_FALL_OFFSET if falling else RELEASE_RISE_OFFSET
        fits_below = edge >= step
        fits_above = edge <= last - step
        below = (fits_below and not fits_above) if falling else (fits_below or not fits_above)
        if below:
            data = edge - step if fits_below else 0
            offset = edge - 1 - data
        else:
            data = edge + step if fits_above else last
            offset = data - edge
        probe, edge_seen, probe_above = edge, True, below
        eye = low_phase if below else 1 - low_phase
        kind = "falling" if falling else "rising"

    used = []
    target = data
    for _ in range(io_budget.RX_FRAMES):
        used.append(data)
        in_eye = phase(probe) == eye
        moved = probe
        if edge_seen:
            if not in_eye:
                moved = probe - 1 if probe_above else probe + 1
            elif probe == (last if probe_above else 0):
                edge_seen = False
            else:
                moved = probe + 1 if probe_above else probe - 1
            if in_eye:
                target = min(max(probe - offset if probe_above else probe + offset, 0), last)
        elif not in_eye:
            edge_seen = True
            offset = (RELEASE_FALL_OFFSET if eye else RELEASE_RISE_OFFSET) - (1 if probe_above else 0)
        else:
            moved = probe + 1 if probe < last else 0
        for _ in range(2):
            if data != target:
                data += 1 if target > data else -1
        probe = min(max(moved, 0), last)
        if not edge_seen:
            probe_above = probe >= data
    return sorted(set(used)), kind


def release_rule(window, clock_taps):
    worst = (float("inf"), None)
    for start, high, tap in grid(window):
        shifted = start + clock_taps * tap
        used, kind = release_training(shifted, high, tap, window.period)
        margin = min(io_budget.sample_margin(shifted - data * tap, high, window.period) for data in used)
        if margin < worst[0]:
            worst = (margin, (start, high, tap, used[-1], kind))
    return worst[0] - window.side, worst[1]


# ==== Best data tap with everything known =====================================

def margins(shifted, high, tap, period):
    return [io_budget.sample_margin(shifted - data * tap, high, period) for data in range(LAST_TAP + 1)]


def oracle(window, clock_taps):
    worst = (float("inf"), None)
    for start, high, tap in grid(window):
        row = margins(start + clock_taps * tap, high, tap, window.period)
        best = max(row)
        if best < worst[0]:
            worst = (best, (start, high, tap, row.index(best), ""))
    return worst[0] - window.side, worst[1]


# ==== Best rule on the RX_CTL edge alone ======================================

def edge_class(shifted, high, tap, period):
    """What the release search learns: kind and tap of the RX_CTL edge."""
    def phase(probe):
        return 1 if (shifted - probe * tap) % period > period - high else 0

    low_phase = phase(0)
    if phase(LAST_TAP) == low_phase:
        return ("none", phase(RELEASE_FREE_TAP))
    edge, _ = bisect(phase, 0, LAST_TAP)
    return ("falling" if low_phase else "rising", edge)


def edge_rule(window, clock_taps):
    """The best data tap for each class, and the worst class."""
    classes = {}
    for start, high, tap in grid(window):
        shifted = start + clock_taps * tap
        key = edge_class(shifted, high, tap, window.period)
        row = margins(shifted, high, tap, window.period)
        if key not in classes:
            classes[key] = (row, (start, high, tap))
        else:
            floor, seen = classes[key]
            lowest = min(range(len(row)), key=lambda data: row[data] - floor[data])
            if row[lowest] < floor[lowest]:
                seen = (start, high, tap)
            classes[key] = ([min(a, b) for a, b in zip(floor, row)], seen)
    worst = (float("inf"), None)
    for key, (floor, seen) in classes.items():
        best = max(floor)
        if best < worst[0]:
            worst = (best, (*seen, floor.index(best), f"{key[0]} {key[1]}"))
    return worst[0] - window.side, worst[1]


# ==== Placement from RX_CTL and the SFD on RXD[3] =============================

def sfd_training(shifted, high, tap, skew, period):
    """Data tap, anchor pin, case and frames used by the capture's search."""
    state = io_budget.rx_search(shifted, high, tap, skew, period)
    return state.data, state.anchor, state.case, state.frames


def sfd_rule(window, clock_taps, fine=1):
    """Worst margin of each case over the grid and the RXD[3] skew, tracking included."""
    worst, frames = io_budget.rx_sweep(window, clock_taps, fine)
    return {case: (margin, (start, high, tap, first if first == final else f"{first}-{final}", f"skew {skew:+.3f}"))
            for case, (margin, (start, high, tap, first, final, skew)) in worst.items()}, frames


# ==== Delay cell route ========================================================

def probe_route(path, log):
    """Delay cell, route and clock target of the probe design at one grade."""
    probe = json.loads(Path(path).read_text())
    for key in ("bel", "pad_bel", "del_value", "buffer_bel", "route"):
        if key not in probe:
            raise ReachError(f"{path}: no {key} in the delay cell route")
    if probe["pad_bel"] is None or probe["bel"].rsplit("/", 1)[0] != probe["pad_bel"].rsplit("/", 1)[0]:
        raise ReachError(f"{path}: delay cell at {probe['bel']} is not in the RXC pad's tile ({probe['pad_bel']})")
    locked = re.search(r'^BUFFER_BEL\s*=\s*"([^"]+)"', FIX_RXC_ROUTE.read_text(), re.MULTILINE)
    if locked is None or probe["buffer_bel"] != locked.group(1):
        raise ReachError(f"{path}: buffer at {probe['buffer_bel']}, not at the site that "
                         f"{FIX_RXC_ROUTE.name} locks")
    if probe["route"] is None:
        raise ReachError(f"{path}: the delay cell output is not routed to the buffer")
    if int(probe["del_value"], 2) != RX_CLOCK_TAPS:
        raise ReachError(f"{path}: delay cell loads tap {int(probe['del_value'], 2)}, expected {RX_CLOCK_TAPS}")
    found = re.findall(r"Max frequency for clock 'clk_eth_rx': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                       Path(log).read_text())
    if not found:
        raise ReachError(f"{log}: no Fmax line for clk_eth_rx")
    probe["target"] = float(found[-1][2])
    return probe


# ==== Record ==================================================================

def where(found):
    start, high, tap, data, note = found
    text = f"{start:.2f} ns, {high:.2f} ns, {tap * 1000:.0f} ps, tap {data}"
    return f"{text}, {note}" if note else text


RECORD = """# RGMII receive reach, run at {commit}

Generated by tools/io_rx_reach.py (`make io-reach`) from the seed 1 routed
delays of the release run at {release}, with the figure table and the Trellis
timing database read as tools/io_budget.py reads them.

## 1 Receive window

The sample offset is the time from a data edge launched on the rising RXC
edge to the rising sample of RX_CTL at probe tap 0. Each data tap moves the
sample one tap earlier against the data. The table gives the window of each
grade.

{windows}

## 2 Results

Each rule was emulated over the sample offset, the RXC high time and the tap
size ({start_step} ns, {high_steps} and {tap_steps} steps). The table gives
the least eye left after the charge on each side, and where it occurs
(offset, high time, tap size, data tap).

{results}

The best tap with everything known leaves {oracle_7} ns at grade 7. The
top of the offset range ({start_high_7} ns) and the 20 ps tap leave the sample
between the two eyes, and 127 taps reach {reach_7} ns, less than the gap
between the eye of one nibble order and that of the other. No placement rule
can close the budget while the data taps alone move the sample.

A static delay of {clock_taps} taps on RXC moves the whole range by the same
number of taps of the same size, as the delay cells of one die are taken to
share one tap size. The best tap with everything known then leaves {oracle_shift_8}
ns at grade 8 and {oracle_shift_7} ns at grade 7. A rule that sees only the
kind and tap of the RX_CTL edge leaves at best {edge_7} ns at grade 7, over
the RXC delays tried. An edge found against a falling sample lies one RXC
high time from the data edges, so the eye is on one side of it when the high
time is under half a period and on the other side when it is over.

In the SFD the nibble changes from 0x5 to 0xD, so only RXD[3] moves, and it
rises on the falling RXC edge. With the data taps on the probe tap during
the search, the nibble order that rgmii_rx finds in the SFD tells whether
the rising or the falling sample saw that rise first. Its boundaries lie at
the data edge and one high time after it, those of RX_CTL at the data edge
and one low time after it, so together they place both ends of each eye.
The rule puts the data {offset} taps into an eye from one of its boundaries.
That offset balances {offset} taps of 20 ps against 3.6 ns less {offset} taps
of 30 ps. The search observes taps 0 and 127, and tap {middle} when those two
agree, then places the data as follows (the interface specification, section
2.2.2, gives the full table):

- A rising RX_CTL edge puts the data {offset} taps above it below tap
  {middle}, and {offset} taps below it otherwise.
- A falling RX_CTL edge with the swapped order at its tap puts the data
  {offset} taps below it, or {skip} taps above it when the edge lies
  below tap {near}.
- A falling RX_CTL edge with the normal order at its tap starts a bisection
  of the RXD[3] boundary in the {gap} taps below it, and the data go {offset}
  taps below that boundary, or {offset} taps above the edge when the
  boundary is too near tap 0.
- With no RX_CTL edge, falling samples first at both ends and the normal
  order at tap 127, the RXD[3] boundary is bisected from tap {sfd_low} up and
  the data go {offset} taps below it. With rising samples first, the swapped
  order at tap 0 and the normal order at tap 127, the data go {offset} taps
  above the boundary.
- Otherwise the data go to tap {middle}.

A frame whose SFD is not found counts as the normal order, because between
the eyes of a long RXC high time the D nibble is never sampled. Each case
below is judged at every data tap that tracking then uses at a still offset,
over {frames_tracked} frames.

{cases}

The rule with {clock_taps} taps on RXC leaves {sfd_8} ns at grade 8 and
{sfd_7} ns at grade 7. With the same rule and no RXC delay it leaves {sfd_none_8} ns and
{sfd_none_7} ns. The search takes at most {frames} frames, against about 9
with the RX_CTL edge alone. On a grid twice as fine in offset, high time, tap
size and RXD[3] skew, the rule leaves {fine_8} ns and {fine_7} ns.

The table gives the least eye left of each rule at each static RXC delay.

{sweep}

## 3 Delay cell on RXC

A probe design (tests/cases/hold/rxc_delay_probe.v) puts DELAYG at tap
{clock_taps} between the RXC pad and the buffer, at the pins of the pin plan.
nextpnr packed the delay cell into the pad's input logic and routed its output
over general routing to the buffer site that flow/fix_rxc_route.py locks. The
router chose the route here, as in the I/O budget test. The table gives the
route at each grade.

{probes}

With the probe's route in place of the locked route of the release, the rule
leaves {probe_8} ns at grade 8 and {probe_7} ns at grade 7.

{carried}

Two other ways were weighed and not emulated. A trained DELAYF on RXC would
move the receive clock under its own logic, and the reach needs only a fixed
shift. Clocking the capture from the inverted buffer output moves the sample
by the unknown high time, which widens the offset range by 0.8 ns instead of
moving it.

## 4 Not done and not checked

The rule is built in rgmii_rx_train with the delay cell in the top level,
and tools/io_budget.py emulates it tap for tap. The capture bench compares
every placement it reaches at 20, 25 and 30 ps taps with that emulation. No
place and route of the full design is part of this record. Tracking under a
drift is not emulated here or in the budget. The capture bench follows a
drift of 1 ps a frame in both directions, and the top-level case rgmii_drift
fails its order check because its edge leaves the eye of the order it was
placed in. The delay cell's tap is taken to be the data taps' size, and its
tap 0 delay equal to theirs. The PHY pin skew is taken to bound any two pins
of the receive group, because the rule may place the data from RXD[3]. No
figure here was measured on a board.
"""


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", nargs=2, action="append", metavar=("SPEED", "FILE"), required=True,
                        help="routed_delays.json of a release run and its speed grade")
    parser.add_argument("--probe", nargs=3, action="append", metavar=("SPEED", "ROUTE", "LOG"), default=[],
                        help="delay cell route and nextpnr log of the probe design at a speed grade")
    parser.add_argument("--release", required=True, help="commit of the release run")
    parser.add_argument("--commit", required=True, help="commit of this record")
    parser.add_argument("--trellis-db")
    parser.add_argument("--figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grades = []
    try:
        speeds = [speed for speed, _ in args.delays]
        if sorted(speeds) != ["7", "8"]:
            raise ReachError(f"expected routed delays at grades 8 and 7, got {', '.join(speeds)}")
        for speed, path in args.delays:
            figure = device_figures.load(args.figures, speed, FIGURES)
            pads = json.loads(Path(path).read_text())["pads"]
            cells = io_budget.database(speed, args.trellis_db)
            grades.append((speed, Path(path), io_budget.receive_window(pads, cells, figure, delayed=False)))
        probes = {speed: probe_route(route, log) for speed, route, log in args.probe}
        missing = [speed for speed in speeds if speed not in probes]
        if missing:
            raise ReachError(f"no delay cell route for speed grade {', '.join(missing)}")
    except (ReachError, io_budget.BudgetError, device_figures.FigureError, OSError, ValueError, KeyError) as error:
        print(f"io_rx_reach: FAIL: {error}")
        return 1

    values = {"commit": args.commit, "release": args.release, "clock_taps": RX_CLOCK_TAPS,
              "offset": RX_PLACE_OFFSET, "gap": RX_GAP_TAPS, "sfd_low": RX_SFD_LOW_TAP,
              "middle": RX_MIDDLE_TAP, "start_step": io_budget.RX_START_STEP,
              "skip": io_budget.RX_PLACE_OFFSET + io_budget.RX_SKIP_TAPS, "near": io_budget.RX_NEAR_TAPS,
              "frames_tracked": io_budget.RX_FRAMES,
              "high_steps": io_budget.RX_HIGH_STEPS, "tap_steps": io_budget.RX_TAP_STEPS}
    windows, results, cases, sweep, probe_rows = [], [], [], [], []
    frames = 0
    rules = {}
    for speed, path, window in grades:
        windows.append((speed, f"{path.parent.parent.name}/{path.parent.name}",
                        f"{window.clock_min:.3f} to {window.clock_max:.3f}",
                        f"{window.start_low:.3f} to {window.start_high:.3f}",
                        f"{window.high_low:.3f} to {window.high_high:.3f}",
                        f"{window.skew:.3f}", f"{window.side:.3f}"))

        edge = {taps: edge_rule(window, taps) for taps in CLOCK_TAP_CHOICES}
        best_taps = max(edge, key=lambda taps: edge[taps][0])
        margin, (start, high, tap, data, note) = edge[best_taps]
        sfd = {taps: sfd_rule(window, taps) for taps in CLOCK_TAP_CHOICES}
        worst = {taps: min(sfd[taps][0].values(), key=lambda item: item[0]) for taps in CLOCK_TAP_CHOICES}
        frames = max(frames, sfd[RX_CLOCK_TAPS][1])
        fine, _ = sfd_rule(window, RX_CLOCK_TAPS, fine=2)

        # The same rule with the probe's own route from the delay cell
        low, high_delay, _ = probes[speed]["route"]
        moved = copy.copy(window)
        moved.start_low += low - window.clock_min
        moved.start_high += high_delay - window.clock_max
        routed, _ = sfd_rule(moved, RX_CLOCK_TAPS)
        values[f"probe_{speed}"] = f"{min(item[0] for item in routed.values()):.3f}"
        rules[speed] = [
            ("release rule", release_rule(window, 0)),
            ("best tap, all known", oracle(window, 0)),
            (f"best tap, all known, RXC {RX_CLOCK_TAPS} taps", oracle(window, RX_CLOCK_TAPS)),
            ("best rule on the RX_CTL edge", (margin, (start, high, tap, data, f"{note}, RXC {best_taps} taps"))),
            (f"RX_CTL and SFD rule, RXC {RX_CLOCK_TAPS} taps", worst[RX_CLOCK_TAPS]),
        ]
        values[f"oracle_shift_{speed}"] = f"{rules[speed][2][1][0]:.3f}"
        values[f"edge_{speed}"] = f"{margin:.3f}"
        values[f"sfd_{speed}"] = f"{worst[RX_CLOCK_TAPS][0]:.3f}"
        values[f"sfd_none_{speed}"] = f"{worst[0][0]:.3f}"
        values[f"fine_{speed}"] = f"{min(item[0] for item in fine.values()):.3f}"
        values[f"start_high_{speed}"] = f"{window.start_high:.3f}"
        values[f"reach_{speed}"] = f"{LAST_TAP * window.tap_min:.2f}"
        values[f"oracle_{speed}"] = f"{rules[speed][1][1][0]:.3f}"

        for taps in CLOCK_TAP_CHOICES:
            sfd_case = min(sfd[taps][0], key=lambda name: sfd[taps][0][name][0])
            sweep.append((speed, taps, f"{edge[taps][0]:.3f}", f"{worst[taps][0]:.3f}", sfd_case))
        for case, (case_margin, found) in sorted(sfd[RX_CLOCK_TAPS][0].items(), key=lambda item: item[1][0]):
            cases.append((speed, case, f"{case_margin:.3f}", where(found)))
        probe = probes[speed]
        low, high_delay, count = probe["route"]
        probe_rows.append((speed, probe["bel"], int(probe["del_value"], 2), probe["buffer_bel"], count,
                           f"{low:.3f} to {high_delay:.3f}", f"{probe['target']:.2f}"))

    names = [name for name, _ in rules[grades[0][0]]]
    for index, name in enumerate(names):
        for speed, _, _ in grades:
            margin, found = rules[speed][index][1]
            results.append((name, speed, f"{margin:.3f}", where(found)))

    values["frames"] = frames
    values["target"] = " and ".join(sorted({f"{probe['target']:.0f}" for probe in probes.values()}))
    carried = (f"The probe's constraints give 125 MHz on the RXC port only, and the buffer's clock was "
               f"timed against {values['target']} MHz. ")
    if all(abs(probe["target"] - 125.0) < 0.01 for probe in probes.values()):
        carried += "nextpnr carries the port's frequency through the delay cell. "
    else:
        carried += ("nextpnr does not carry the port's frequency through the delay cell, so a build needs a "
                    "FREQUENCY line on the delayed net. ")
    carried += "flow/fix_rxc_route.py locks the route from the delay cell's output."
    values["carried"] = textwrap.fill(carried, 78)
    values["windows"] = table(("Grade", "Routed delays", "RXC pad to DCCA (ns)", "Sample offset (ns)",
                               "RXC high time (ns)", "Pin skew (ns)", "Charge per side (ns)"), windows)
    values["results"] = table(("Rule", "Grade", "Eye left (ns)", "Where"), results)
    values["cases"] = ("The cases of the rule, with the least eye left in each, are listed below.\n"
                       "The RXD[3] skew is swept over the pin skew of the group in " + str(SKEW_STEPS)
                       + " steps.\n\n"
                       + table(("Grade", "Case", "Eye left (ns)", "Where"), cases))
    values["sweep"] = table(("Grade", "RXC delay (taps)", "RX_CTL edge rule (ns)", "RX_CTL and SFD rule (ns)",
                             "Worst case of the second"), sweep)
    values["probes"] = table(("Grade", "Delay cell", "Tap", "Buffer", "Pips", "Route (ns)",
                              "clk_eth_rx target (MHz)"), probe_rows)
    text = RECORD.format(**values)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")

    if min(float(values[f"sfd_{speed}"]) for speed, _, _ in grades) < 0:
        print("io_rx_reach: FAIL: the RX_CTL and SFD rule leaves no eye")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
