#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# io_budget.py  RGMII and link I/O budgets from routed delays
# -----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path
from types import SimpleNamespace

import device_figures

RX_CLOCK = "rgmii_rxc"
RX_DATA  = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]
TX_CLOCK = "rgmii_txc"
TX_DATA  = ["rgmii_tx_ctl"] + [f"rgmii_txd[{bit}]" for bit in range(4)]

# Link format, from the specification
LINK_BIT_RATE   = 400.0   # Mb/s per pair
LINK_TAPS       = 128     # DELAYF range
LINK_MIN_WINDOW = 16      # shortest accepted run of good taps

# RGMII receive training, from the specification
RX_CLOCK_TAPS   = 127     # DELAYG on RXC
RX_PLACE_OFFSET = 72      # taps from an eye boundary into the eye
RX_GAP_TAPS     = 80      # RXD[3] search below a falling RX_CTL edge
RX_SFD_LOW_TAP  = 32      # lower end of the RXD[3] search with no RX_CTL edge
RX_MIDDLE_TAP   = 64      # third observation, and the data tap with no boundary
RX_RISE_SPLIT   = 64      # a rising edge below this tap puts the data above it
RX_NEAR_TAPS    = 40      # a falling edge below this tap puts the data above it
RX_SKIP_TAPS    = 20      # taps added above such an edge for the span between the eyes
RX_END_TAPS     = 32      # place beyond an end of the range that changes the eye
RX_DRIFT        = 0.001   # ns of clock-to-data drift per frame that tracking follows
RX_FRAMES       = 300     # frames emulated after placement, enough for a sweep and a pull

# Receive sweep grid
RX_START_STEP   = 0.02    # ns of clock insertion less data delay
RX_HIGH_STEPS   = 9       # RXC high times from the least to the most
RX_TAP_STEPS    = 11      # tap sizes from the shortest to the longest
RX_SKEW_STEPS   = 5       # RXD[3] against RX_CTL, from the least to the most

FIGURES = [
    "primary_clock_skew", "edge_clock_skew", "pll_phase_error",
    "gddrx2_rx_setup", "gddrx2_rx_hold", "delay_tap_min", "delay_tap_max", "delay_drift",
    "front_end_jitter", "front_end_skew", "link_board_skew", "link_board_jitter",
    "rgmii_period", "rgmii_duty_min", "phy_rx_skew", "phy_rx_pin_skew", "phy_tx_setup", "phy_tx_hold",
    "rgmii_board_skew", "rx_network_delay", "rx_network_range", "rx_network_spread", "rx_clock_delay_tap",
]


class BudgetError(Exception):
    pass


def database(speed, folder):
    path = device_figures.trellis_file(f"ECP5/timing/speed_{speed}/cells.json", folder)
    if path is not None:
        return json.loads(path.read_text())
    raise BudgetError(f"no Trellis timing database for speed grade {speed}")


def cell_figure(cells, cell, kind, first, second, field):
    for entry in cells.get(cell, []):
        if kind == "IOPath" and entry["type"] == kind and entry["from_pin"] == first and entry["to_pin"] == second:
            return (min(entry["rising"][0], entry["falling"][0]) / 1000.0,
                    max(entry["rising"][2], entry["falling"][2]) / 1000.0)
        if kind == "SetupHold" and entry["type"] == kind and entry["pin"] == first and entry["clock"][1] == second:
            return entry[field][2] / 1000.0
    raise BudgetError(f"no {kind} {first} -> {second} for {cell} in the timing database")


def link(pads, port, driver_port, sink_port):
    name = f"{port}$tr_io"
    if name not in pads:
        raise BudgetError(f"no pad {name} in the routed delays")
    found = [(key, value) for key, value in pads[name]["links"].items()
             if key.split(" -> ")[0].endswith("." + driver_port) and key.split(" -> ")[1].endswith("." + sink_port)]
    if len(found) != 1:
        raise BudgetError(f"expected one {driver_port} -> {sink_port} route at {name}, found {len(found)}")
    key, value = found[0]
    if value is None:
        raise BudgetError(f"route {key} was not traced")
    return key, float(value[0]), float(value[1])


def delay_settings(pads, port):
    found = []
    for settings in pads[f"{port}$tr_io"]["logic"].values():
        if "DELAY.DEL_VALUE" in settings:
            found.append((int(settings["DELAY.DEL_VALUE"], 2), settings.get("DELAY.OUTDEL", "DISABLED")))
    if len(found) != 1:
        raise BudgetError(f"no single delay setting at {port}")
    return found[0]


def clock_delay(pads):
    """Tap of the RXC delay cell and the routed delay from the pad to the DCCA through it."""
    name = f"{RX_CLOCK}$tr_io"
    if name not in pads:
        raise BudgetError(f"no pad {name} in the routed delays")
    _, pad_min, pad_max = link(pads, RX_CLOCK, "O", "PADDI")
    routes = pads[name].get("clock_out")
    if routes is None:
        raise BudgetError(f"no route from the RXC delay cell in the routed delays")
    found = [(key, value) for key, value in routes.items() if key.endswith(".CLKI")]
    if len(found) != 1:
        raise BudgetError(f"expected one route from the RXC delay cell to a DCCA, found {len(found)}")
    key, route = found[0]
    if route is None:
        raise BudgetError(f"route {key} was not traced")
    taps, outdel = delay_settings(pads, RX_CLOCK)
    if outdel != "DISABLED":
        raise BudgetError("RXC delay is set as an output delay")
    if taps != RX_CLOCK_TAPS:
        raise BudgetError(f"RXC delay cell loads tap {taps}, expected {RX_CLOCK_TAPS}")
    return taps, pad_min + float(route[0]), pad_max + float(route[1])


def receive_window(pads, cells, figure, delayed=True):
    """Sample offset range, RXC high time and eye charges of the receive pins.

    With delayed, RXC passes the delay cell, whose taps are not in the range.
    """
    def value(name):
        return figure[name].value

    pad_in = cell_figure(cells, "PIO:IOTYPE=LVCMOS33", "IOPath", "PAD", "PADDI", None)
    if delayed:
        _, clock_min, clock_max = clock_delay(pads)
        clock_min += value("rx_clock_delay_tap")
        clock_max += value("rx_clock_delay_tap")
    else:
        _, clock_min, clock_max = link(pads, RX_CLOCK, "O", "CLKI")
    data = [link(pads, port, "O", "PADDI") for port in RX_DATA]
    taps = {delay_settings(pads, port) for port in RX_DATA}
    if len(taps) != 1:
        raise BudgetError(f"receive pins have different input delays {sorted(taps)}")
    rx_taps, rx_outdel = taps.pop()
    if rx_outdel != "DISABLED":
        raise BudgetError("receive delay is set as an output delay")
    if rx_taps != 0:
        raise BudgetError(f"receive delays load tap {rx_taps}, the training starts from tap 0")

    window = SimpleNamespace(clock_min=clock_min, clock_max=clock_max)
    window.data_min = min(item[1] for item in data)
    window.data_max = max(item[2] for item in data)
    window.route_spread = window.data_max - window.data_min
    window.spread_in = pad_in[1] - pad_in[0]
    window.period = value("rgmii_period")
    window.high_low = window.period * value("rgmii_duty_min")
    window.high_high = window.period - window.high_low
    window.network = value("rx_network_delay")
    window.network_range = value("rx_network_range")
    window.start_low = (clock_min + window.network - window.network_range - window.data_max
                        - value("phy_rx_skew") - window.spread_in)
    window.start_high = (clock_max + window.network + window.network_range - window.data_min
                         + value("phy_rx_skew") + window.spread_in)
    window.tap_min = value("delay_tap_min")
    window.tap_max = value("delay_tap_max")

    # What differs between two pins of the group, and what every sample
    # carries besides, which together make the charge on each side
    setup = cell_figure(cells, "IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "CLK", "setup")
    hold = cell_figure(cells, "IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "CLK", "hold")
    window.skew = (value("phy_rx_pin_skew") + value("rgmii_board_skew") + window.spread_in
                   + window.route_spread + value("rx_network_spread"))
    window.own = setup + hold + RX_DRIFT
    window.side = window.own + window.skew
    return window


# ==== RGMII receive training emulation ========================================

def sample_margin(sample, high, period):
    """Least distance from a data sample to a data edge, in either nibble pairing.

    sample is how far the rising sample lies after the data edges launched on
    the rising RXC edge. The falling sample lies as far after those launched
    on the falling edge.
    """
    short = min(high, period - high)
    long = period - short
    best = -period
    for base in (-period, 0.0, period):
        value = sample - base
        best = max(best, min(value, short - value), min(value - long, period - value))
    return best


def bisect(observe, low, high):
    """First tap above low whose observation differs from the one at low.

    Both ends are known, so only the taps between them take a frame.
    """
    first = observe(low)
    count = 0
    while high != low + 1:
        middle = low + (high - low) // 2
        count += 1
        if observe(middle) == first:
            low = middle
        else:
            high = middle
    return high, count


def rx_search(shifted, high, tap, skew, period):
    """Search and placement of the capture, tap for tap as the RTL runs them.

    shifted is the sample offset of RX_CTL at probe tap 0 with RXC delayed.
    The data taps stand on the probe tap, so each frame gives the RX_CTL
    start phase and whether the SFD's falling-launched RXD[3] rise lands on
    a rising sample (the swapped order), both at one tap. RXD[3] sits skew
    later than RX_CTL. Returns the placement and the tracking state.
    """
    last = LINK_TAPS - 1

    def control(probe):
        return 1 if (shifted - probe * tap) % period > period - high else 0

    def sfd(probe):
        return 1 if (shifted + skew - probe * tap) % period > high else 0

    def placed(data, case, frames, edge=None, below=True, anchor="control"):
        data = min(max(data, 0), last)
        if edge is None:
            # No RX_CTL edge in reach, so tracking starts with a sweep
            return SimpleNamespace(data=data, case=case, frames=frames, anchor=anchor, edge_seen=False,
                                   probe=data, probe_above=True, offset=0, eye=control(0))
        return SimpleNamespace(data=data, case=case, frames=frames, anchor=anchor, edge_seen=True,
                               probe=edge, probe_above=below, offset=edge - 1 - data if below else data - edge,
                               eye=control(edge - 1) if below else control(edge))

    # Both ends, and the middle when they agree
    low_phase, top_phase = control(0), control(last)
    top = last
    frames = 2
    if low_phase == top_phase:
        frames += 1
        if control(RX_MIDDLE_TAP) != low_phase:
            top, top_phase = RX_MIDDLE_TAP, 1 - low_phase

    if low_phase != top_phase:
        edge, count = bisect(control, 0, top)
        frames += count

        # Rising edge, the eye on the side with more of the range
        if low_phase == 0:
            if edge < RX_RISE_SPLIT:
                return placed(edge + RX_PLACE_OFFSET, "rising edge, eye above", frames, edge, False)
            return placed(edge - RX_PLACE_OFFSET, "rising edge, eye below", frames, edge, True)

        # Falling edge, swapped order at its tap: the eye below, or the one
        # beyond the short span above it when the edge is near tap 0
        if sfd(edge):
            if edge >= RX_PLACE_OFFSET:
                return placed(edge - RX_PLACE_OFFSET, "falling edge, eye below", frames, edge, True)
            if edge < RX_NEAR_TAPS:
                return placed(edge + RX_PLACE_OFFSET + RX_SKIP_TAPS, "falling edge, eye above", frames, edge, False)
            return placed(0, "falling edge, eye below", frames, edge, True)

        # Falling edge, normal order at its tap: the RXD[3] boundary below
        bottom = max(edge - RX_GAP_TAPS, 0)
        frames += 1
        if not sfd(bottom):
            if edge >= RX_PLACE_OFFSET:
                return placed(edge - RX_PLACE_OFFSET, "falling edge, no SFD edge", frames, edge, True)
            return placed(edge + RX_PLACE_OFFSET, "falling edge, no SFD edge, eye above", frames, edge, False)
        boundary, count = bisect(sfd, bottom, edge)
        frames += count
        if boundary >= RX_PLACE_OFFSET:
            return placed(boundary - RX_PLACE_OFFSET, "falling edge, SFD edge below", frames, edge, True, "sfd")
        if min(last - edge, RX_PLACE_OFFSET) > boundary:
            return placed(edge + RX_PLACE_OFFSET, "falling edge, SFD edge below, eye above", frames, edge, False)
        return placed(0, "falling edge, SFD edge below", frames, edge, True, "sfd")

    # RXD[3] boundary alone, the eye below it after falling samples and
    # above it after rising samples
    if low_phase == 1 and not sfd(last):
        frames += 1
        if not sfd(RX_SFD_LOW_TAP):
            return placed(RX_MIDDLE_TAP, "no edge, SFD edge lost", frames, anchor="none")
        boundary, count = bisect(sfd, RX_SFD_LOW_TAP, last)
        return placed(boundary - RX_PLACE_OFFSET, "SFD edge alone", frames + count, anchor="sfd")
    if low_phase == 0 and sfd(0) and not sfd(last):
        boundary, count = bisect(sfd, 0, last)
        return placed(boundary + RX_PLACE_OFFSET, "SFD edge alone, eye above", frames + count, anchor="sfd")
    return placed(RX_MIDDLE_TAP, "no edge", frames, anchor="none")


def rx_tracking(shifted, high, tap, period, state, frames=RX_FRAMES):
    """Data taps that tracking uses after the placement, at a still offset.

    Follows the probe and sweep rules of the training tap for tap, and
    stops once the taps repeat a state.
    """
    last = LINK_TAPS - 1

    def phase(probe):
        return 1 if (shifted - probe * tap) % period > period - high else 0

    data = target = state.data
    probe, edge_seen, offset, probe_above, eye = state.probe, state.edge_seen, state.offset, state.probe_above, state.eye
    used = set()
    seen = set()
    for _ in range(frames):
        key = (data, target, probe, edge_seen, offset, probe_above, eye)
        if key in seen:
            break
        seen.add(key)
        used.add(data)
        in_eye = phase(probe) == eye
        moved = probe
        leave = False
        if edge_seen:
            if not in_eye:
                moved = probe - 1 if probe_above else probe + 1
            elif probe == (last if probe_above else 0):
                edge_seen = False
            else:
                moved = probe + 1 if probe_above else probe - 1
            if in_eye:
                place = probe - offset if probe_above else probe + offset
                target = min(max(place, 0), last)
                leave = place <= -RX_END_TAPS if probe_above else place >= last + RX_END_TAPS
        elif not in_eye:
            # An edge met by the sweep keeps the data tap where it is
            edge_seen = True
            offset = max(probe - 1 - data if probe_above else data - probe - 1, 0)
        else:
            moved = probe + 1 if probe < last else 0

        # Held at an end, the data is loaded across to tap 0 from above the
        # edge, and moves straight to its offset above the edge from below it
        if leave and probe_above:
            edge = probe + 1
            data = target = min(edge + RX_PLACE_OFFSET, last)
            offset = target - edge
        elif leave:
            data = target = 0
            offset = probe - 1
        if leave:
            probe_above = not probe_above
            eye = 1 - eye
        for _ in range(2):
            if data != target:
                data += 1 if target > data else -1
        probe = min(max(moved, 0), last)
        if not edge_seen:
            probe_above = probe >= data
    return sorted(used)


def rx_sweep(window, clock_taps, fine=1):
    """Least eye left by each case of the placement over the receive window.

    Every data pin lies within the group's skew of RX_CTL and of RXD[3],
    so each pin's own sample is judged against its own setup, hold and
    drift. The RXD[3] skew is swept over the group's skew.
    """
    worst = {}
    frames = 0
    steps = (RX_SKEW_STEPS - 1) * fine + 1
    skews = [window.skew * (2 * index / (steps - 1) - 1) for index in range(steps)]
    for start, high, tap in rx_grid(window, fine):
        shifted = start + clock_taps * tap
        for skew in skews:
            state = rx_search(shifted, high, tap, skew, window.period)
            frames = max(frames, state.frames)
            used = rx_tracking(shifted, high, tap, window.period, state)
            pins = (max(-window.skew, skew - window.skew), min(window.skew, skew + window.skew), skew, 0.0)
            margin = min(sample_margin(shifted + pin - data * tap, high, window.period)
                         for pin in pins for data in used) - window.own
            if state.case not in worst or margin < worst[state.case][0]:
                worst[state.case] = (margin, (start, high, tap, used[0], used[-1], skew))
    return worst, frames


def rx_grid(window, fine=1):
    start_step = RX_START_STEP / fine
    high_steps = (RX_HIGH_STEPS - 1) * fine + 1
    tap_steps = (RX_TAP_STEPS - 1) * fine + 1
    count = int(round((window.start_high - window.start_low) / start_step)) + 1
    for start_index in range(count):
        start = window.start_low + (window.start_high - window.start_low) * start_index / max(count - 1, 1)
        for high_index in range(high_steps):
            high = window.high_low + (window.high_high - window.high_low) * high_index / (high_steps - 1)
            for tap_index in range(tap_steps):
                tap = window.tap_min + (window.tap_max - window.tap_min) * tap_index / (tap_steps - 1)
                yield start, high, tap


class Table:
    def __init__(self, lines, title):
        self.lines = lines
        self.lines.append("")
        self.lines.append(title)

    def row(self, term, value, basis=""):
        text = value if isinstance(value, str) else f"{value:.3f}"
        self.lines.append(f"  {term:<46}{text:>16}  {basis}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", required=True, help="routed_delays.json of the run")
    parser.add_argument("--speed", required=True)
    parser.add_argument("--trellis-db")
    parser.add_argument("--figures", help="figure table, flow/device_figures.tsv by default")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = [f"I/O budgets, speed grade {args.speed}, from {Path(args.delays).name}"]
    results = []
    try:
        figure = device_figures.load(args.figures, args.speed, FIGURES)
        pads = json.loads(Path(args.delays).read_text())["pads"]
        cells = database(args.speed, args.trellis_db)
        pad_in = cell_figure(cells, "PIO:IOTYPE=LVCMOS33", "IOPath", "PAD", "PADDI", None)
        pad_out = cell_figure(cells, "PIO:IOTYPE=LVCMOS33", "IOPath", "PADDO", "PAD", None)
        setup = cell_figure(cells, "IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "CLK", "setup")
        hold = cell_figure(cells, "IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "CLK", "hold")
        clock_out = cell_figure(cells, "IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO", None)

        def value(name):
            return figure[name].value

        def basis(name):
            return figure[name].basis

        tap_min = value("delay_tap_min")
        tap_max = value("delay_tap_max")

        # ==== RGMII receive ==================================================

        # RXC passes 127 taps of DELAYG before its DCCA. The search finds the
        # RX_CTL edge and the SFD's RXD[3] rise with the data taps on the
        # probe tap, places the data from them, and tracking then follows the
        # RX_CTL edge. The emulation below runs those rules over the clock
        # insertion of the pin plan, the RXC duty, the tap size and the RXD[3]
        # skew, and each pin's own sample is judged within the group's skew.
        rx = receive_window(pads, cells, figure)
        clock_min, clock_max = rx.clock_min, rx.clock_max
        data_min, data_max, route_spread = rx.data_min, rx.data_max, rx.route_spread
        spread_in, period, network, network_range = rx.spread_in, rx.period, rx.network, rx.network_range
        high_low, high_high = rx.high_low, rx.high_high
        start_low, start_high, side = rx.start_low, rx.start_high, rx.side
        worst, frames = rx_sweep(rx, RX_CLOCK_TAPS)
        insertion = pad_in[1] + clock_max + RX_CLOCK_TAPS * tap_max + network

        table = Table(lines, "RGMII receive, trained from the RX_CTL edge and the SFD (ns)")
        table.row("RXC delay cell, taps", f"{RX_CLOCK_TAPS}", "routed")
        table.row("RXC pad to DCCA through the delay cell, routed", f"{clock_min:.3f} {clock_max:.3f}", "routed")
        table.row("DCCA to IDDRX1F, global network", network, basis("rx_network_delay"))
        table.row("global network, either sign", network_range, basis("rx_network_range"))
        table.row("data pad to IDDRX1F, routed", f"{data_min:.3f} {data_max:.3f}", "routed")
        table.row("PHY skew against RXC, clock delay off", value("phy_rx_skew"), basis("phy_rx_skew"))
        table.row("pad to PADDI, LVCMOS33, spread", spread_in, "Trellis database")
        table.row("sample offset at probe tap 0, RXC taps apart", f"{start_low:.3f} {start_high:.3f}", "derived")
        table.row("RXC high time", f"{high_low:.3f} {high_high:.3f}", basis("rgmii_duty_min"))
        table.row("tap, every delay cell", f"{tap_min:.3f} {tap_max:.3f}", basis("delay_tap_min"))
        table.row("delay cell tap 0 against a data DELAYF", value("rx_clock_delay_tap"), basis("rx_clock_delay_tap"))
        table.row("data taps into the eye from a boundary", f"{RX_PLACE_OFFSET}", "specification")
        table.row("search frames, at most", f"{frames}", "emulated")
        table.row("IDDRX1F setup, sample after an edge", setup, "Trellis database")
        table.row("IDDRX1F hold, sample before an edge", hold, "Trellis database")
        table.row("PHY skew between pins, either sign", value("phy_rx_pin_skew"), basis("phy_rx_pin_skew"))
        table.row("board skew in the group", value("rgmii_board_skew"), basis("rgmii_board_skew"))
        table.row("pad to PADDI, spread between pins", spread_in, "Trellis database")
        table.row("data pad to IDDRX1F, routed, spread", route_spread, "routed")
        table.row("global network spread over the five pins", value("rx_network_spread"), basis("rx_network_spread"))
        table.row("group skew, either sign", rx.skew, "derived")
        table.row("drift between two frames", RX_DRIFT, "specification")
        table.row("charged to each pin's own sample", rx.own, "derived")
        for case in sorted(worst, key=lambda name: worst[name][0]):
            margin, (start, high, tap, first, final, skew) = worst[case]
            table.row(f"eye left, {case}", margin, "emulated")
            table.row("  at offset, high time, tap, data taps, skew",
                      f"{start:.2f} {high:.2f} {tap:.4f} {first}-{final} {skew:+.3f}", "emulated")
        table.row("tracking after placement, still offset", "emulated", "300 frames")
        table.row("tracking under a drift", "not emulated", "capture benches")
        table.row("clock insertion, pad to IDDRX1F", insertion, "derived")
        table.row("insertion drift after training, tracked", value("delay_drift") * insertion, basis("delay_drift"))
        results.append(("RGMII receive", min(item[0] for item in worst.values())))

        # ==== RGMII transmit =================================================

        # TXC leaves from CLKOS2, a quarter period after the data clock, so the
        # PHY runs with its transmit clock delay off and sees a centred clock.
        routes = [link(pads, port, "IOLDO", "IOLDO") for port in [TX_CLOCK] + TX_DATA]
        route_spread = max(item[2] for item in routes) - min(item[1] for item in routes)
        spread_out = pad_out[1] - pad_out[0]
        spread_clock = clock_out[1] - clock_out[0]
        output_skew = spread_clock + route_spread + spread_out
        quarter = value("rgmii_period") / 4.0
        lost = output_skew + value("primary_clock_skew") + value("pll_phase_error") + value("rgmii_board_skew")
        tx_setup = quarter - lost - value("phy_tx_setup")
        tx_hold = quarter - lost - value("phy_tx_hold")

        table = Table(lines, "RGMII transmit, TXC a quarter period after the data (ns)")
        table.row("quarter period", quarter, basis("rgmii_period"))
        table.row("ODDRX1F clock to output, spread", spread_clock, "Trellis database")
        table.row("ODDRX1F to pad, routed, spread", route_spread, "routed")
        table.row("pad output, LVCMOS33, spread", spread_out, "Trellis database")
        table.row("primary clock skew, TXC net to data net", value("primary_clock_skew"), basis("primary_clock_skew"))
        table.row("PLL phase error, CLKOS2 to CLKOS", value("pll_phase_error"), basis("pll_phase_error"))
        table.row("board skew in the group", value("rgmii_board_skew"), basis("rgmii_board_skew"))
        table.row("PHY setup, transmit clock delay off", value("phy_tx_setup"), basis("phy_tx_setup"))
        table.row("PHY hold, transmit clock delay off", value("phy_tx_hold"), basis("phy_tx_hold"))
        table.row("setup margin", tx_setup, "derived")
        table.row("hold margin", tx_hold, "derived")
        results.append(("RGMII transmit", min(tx_setup, tx_hold)))

        # ==== Link pair after deskew =========================================

        # Static skew between pairs is trained out, so only what moves after
        # training or differs from cycle to cycle is charged to the eye.
        unit = 1000.0 / LINK_BIT_RATE
        rx_window = value("gddrx2_rx_setup") + value("gddrx2_rx_hold")
        jitter = value("front_end_jitter") + value("link_board_jitter")
        quantization = 2 * tap_max
        drift = 2 * value("delay_drift") * (LINK_TAPS - 1) * tap_max
        eye = unit - rx_window - jitter
        margin = eye - quantization - drift
        reach = (LINK_TAPS - 1) * tap_min
        shortest_run = LINK_MIN_WINDOW * tap_max

        table = Table(lines, "Link pair at 400 Mb/s after deskew (ns)")
        table.row("unit interval", unit, "specification")
        table.row("IDDRX2F setup at the pins", value("gddrx2_rx_setup"), basis("gddrx2_rx_setup"))
        table.row("IDDRX2F hold at the pins", value("gddrx2_rx_hold"), basis("gddrx2_rx_hold"))
        table.row("front-end jitter, peak to peak", value("front_end_jitter"), basis("front_end_jitter"))
        table.row("board jitter, peak to peak", value("link_board_jitter"), basis("link_board_jitter"))
        table.row("eye seen by the training", eye, "derived")
        table.row("tap quantization, one tap each side", quantization, basis("delay_tap_max"))
        table.row("delay drift after training, both sides", drift, basis("delay_drift"))
        table.row("margin, whole eye", margin, "derived")
        table.row("margin, each side", margin / 2.0, "derived")
        static = value("front_end_skew") + value("link_board_skew") + value("edge_clock_skew")
        table.row("static skew between pairs, trained out", static, "assumed")
        table.row("delay reach at the shortest tap", reach, basis("delay_tap_min"))
        table.row("reach beyond one unit interval", reach - unit, "derived")
        table.row(f"shortest accepted run, {LINK_MIN_WINDOW} taps", shortest_run, basis("delay_tap_max"))
        table.row("eye beyond the shortest run", eye - shortest_run, "derived")
        results.append(("Link eye", margin / 2.0))
        results.append(("Link delay reach", reach - unit))
        results.append(("Link training window", eye - shortest_run))

        lines.append("")
        lines.append("Figures")
        for name in FIGURES:
            lines.append(f"  {name:<22}{figure[name].value:>8.3f}  {figure[name].label()}")
    except (BudgetError, device_figures.FigureError, OSError, ValueError, KeyError) as error:
        print(f"io_budget: FAIL: {error}")
        return 1

    status = 0
    lines.append("")
    lines.append("Summary")
    for name, margin in results:
        if margin is None:
            lines.append(f"  {name:<24}{'open':>10}  FAIL")
            status = 2
        else:
            lines.append(f"  {name:<24}{margin:>10.3f}  {'PASS' if margin >= 0 else 'FAIL'}")
            if margin < 0:
                status = 2

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(f"# Generated by tools/io_budget.py from {Path(args.delays).name}\n\n" + text)
    print(text, end="")
    if status:
        print("io_budget: FAIL: a budget is open or has no margin")
    return status


if __name__ == "__main__":
    sys.exit(main())
