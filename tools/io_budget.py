#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# io_budget.py  RGMII receive and transmit budgets from routed delays
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys
from pathlib import Path

TRELLIS_DB = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")

# ==== Assumed PHY and board figures ==========================================

# The PHY runs with its transmit clock delay on and its receive clock delay
# off, as rgmii_tx and rgmii_rx are built. None of these is a routed figure.
PERIOD        = 8.0    # ns, 125 MHz
DUTY_MIN      = 0.45   # least RXC high or low time, fraction of the period
PHY_RX_SKEW   = 0.5    # ns, RXD and RX_CTL edges against RXC at the PHY pins
PHY_TX_WINDOW = 0.5    # ns, TXD and TX_CTL against TXC accepted by the PHY
BOARD_SKEW    = 0.0    # ns, trace mismatch inside each group

RX_CLOCK = "rgmii_rxc"
RX_DATA  = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]
TX_CLOCK = "rgmii_txc"
TX_DATA  = ["rgmii_tx_ctl"] + [f"rgmii_txd[{bit}]" for bit in range(4)]


class BudgetError(Exception):
    pass


def database(speed, folder):
    folders = [folder] if folder else [os.environ.get("TRELLIS_DB", "")] + list(TRELLIS_DB)
    for candidate in folders:
        path = Path(candidate) / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
        if candidate and path.is_file():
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


def delay_taps(pads, port):
    settings = [logic.get("DELAY.DEL_VALUE") for logic in pads[f"{port}$tr_io"]["logic"].values()]
    if len(settings) != 1 or settings[0] is None:
        raise BudgetError(f"no input delay setting at {port}")
    return int(settings[0], 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", required=True, help="routed_delays.json of the run")
    parser.add_argument("--speed", required=True)
    parser.add_argument("--trellis-db")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    try:
        pads = json.loads(Path(args.delays).read_text())["pads"]
        cells = database(args.speed, args.trellis_db)
        pad_in = cell_figure(cells, "PIO:IOTYPE=LVCMOS33", "IOPath", "PAD", "PADDI", None)
        pad_out = cell_figure(cells, "PIO:IOTYPE=LVCMOS33", "IOPath", "PADDO", "PAD", None)
        setup = cell_figure(cells, "IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "CLK", "setup")
        hold = cell_figure(cells, "IOLOGIC:MODE=IDDRX1F", "SetupHold", "DI", "CLK", "hold")
        clock_out = cell_figure(cells, "IOLOGIC:MODE=ODDRX1F", "IOPath", "CLK", "IOLDO", None)

        # ---- Receive ------------------------------------------------------------

        clock_key, clock_min, clock_max = link(pads, RX_CLOCK, "O", "CLKI")
        data = [link(pads, port, "O", "PADDI") for port in RX_DATA]
        taps = {delay_taps(pads, port) for port in RX_DATA}
        if len(taps) != 1:
            raise BudgetError(f"receive pins have different input delays {sorted(taps)}")
        data_min = min(item[1] for item in data)
        data_max = max(item[2] for item in data)
        spread_in = pad_in[1] - pad_in[0]
        half = PERIOD * DUTY_MIN
        lower = PHY_RX_SKEW + BOARD_SKEW + setup + spread_in + data_max - clock_min
        upper = half - PHY_RX_SKEW - BOARD_SKEW - hold - spread_in + data_min - clock_max

        lines.append(f"RGMII budget, speed grade {args.speed}, from {Path(args.delays).name}")
        lines.append("")
        lines.append("Receive terms (ns)")
        lines.append(f"  {'pad to PADDI, LVCMOS33':<40}{pad_in[0]:>8.3f}{pad_in[1]:>8.3f}")
        lines.append(f"  {'RXC pad to clock buffer, routed':<40}{clock_min:>8.3f}{clock_max:>8.3f}  {clock_key}")
        lines.append(f"  {'data pad to IDDR, routed':<40}{data_min:>8.3f}{data_max:>8.3f}")
        lines.append(f"  {'IDDR setup, hold':<40}{setup:>8.3f}{hold:>8.3f}")
        lines.append(f"  {'input delay taps':<40}{taps.pop():>8}")
        lines.append(f"  {'assumed: PHY skew, board skew':<40}{PHY_RX_SKEW:>8.3f}{BOARD_SKEW:>8.3f}")
        lines.append(f"  {'assumed: least half period':<40}{half:>8.3f}")
        lines.append("")
        lines.append("The clock buffer and global network delay G and the input delay line D")
        lines.append("are not in the tools' timing data. Receive closes when G - D lies in the")
        lines.append("window below.")
        lines.append(f"  G - D from {lower:.3f} to {upper:.3f} ns, width {upper - lower:.3f} ns")

        # ---- Transmit -------------------------------------------------------------

        routes = [link(pads, port, "IOLDO", "IOLDO") for port in [TX_CLOCK] + TX_DATA]
        route_spread = max(item[2] for item in routes) - min(item[1] for item in routes)
        spread_out = pad_out[1] - pad_out[0]
        spread_clock = clock_out[1] - clock_out[0]
        split = spread_clock + route_spread + spread_out + BOARD_SKEW
        tracking = spread_clock + route_spread + BOARD_SKEW
        lines.append("")
        lines.append("Transmit terms (ns)")
        lines.append(f"  {'ODDR clock to output':<40}{clock_out[0]:>8.3f}{clock_out[1]:>8.3f}")
        lines.append(f"  {'ODDR to pad, routed':<40}{min(item[1] for item in routes):>8.3f}"
                     f"{max(item[2] for item in routes):>8.3f}")
        lines.append(f"  {'PADDO to pad, LVCMOS33':<40}{pad_out[0]:>8.3f}{pad_out[1]:>8.3f}")
        lines.append(f"  {'assumed: PHY window, board skew':<40}{PHY_TX_WINDOW:>8.3f}{BOARD_SKEW:>8.3f}")
        lines.append("")
        lines.append("TXC and the data leave from one global clock through the same cells, so")
        lines.append("their skew at the pins is bounded below. The global network skew between")
        lines.append("the six I/O cells is not in the tools' timing data.")
        lines.append(f"  {'case':<40}{'skew':>8}{'margin':>8}  result")
        status = 0
        for case, skew in (("cells at opposite corners", split), ("cells at one corner", tracking)):
            margin = PHY_TX_WINDOW - skew
            result = "PASS" if margin >= 0 else "FAIL"
            lines.append(f"  {case:<40}{skew:>8.3f}{margin:>8.3f}  {result}")
            if result != "PASS":
                status = 2
        if upper < lower:
            lines.append("Receive cannot close for any G - D")
            status = 2
    except (BudgetError, OSError, ValueError, KeyError) as error:
        print(f"io_budget: FAIL: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(f"# Generated by tools/io_budget.py from {Path(args.delays).name}\n\n" + text)
    print(text, end="")
    if status:
        print("io_budget: FAIL: a budget has no margin")
    return status


if __name__ == "__main__":
    sys.exit(main())
