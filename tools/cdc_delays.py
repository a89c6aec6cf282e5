#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cdc_delays.py  Routed delay of every clock-domain crossing
# -----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path


def clock_of(event):
    if event == "<async>":
        return None
    edge, _, name = event.partition(" ")
    if edge not in ("posedge", "negedge") or not name:
        raise ValueError(f"clock event {event!r} not understood")
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with detailed timing")
    parser.add_argument("--routed", required=True, help="nextpnr --write JSON of the same run")
    parser.add_argument("--top", default="top")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
        for key in ("fmax", "critical_paths", "detailed_net_timings"):
            if key not in report:
                raise ValueError(f"report has no {key} section (run nextpnr with --detailed-timing-report)")
        cells = json.loads(Path(args.routed).read_text())["modules"][args.top]["cells"]
        period = {}
        for name, entry in report["fmax"].items():
            period[clock_of("posedge " + name)] = 1000.0 / float(entry["constraint"])

        # Worst whole path of each pair, as timed by nextpnr
        worst = {}
        for path in report["critical_paths"]:
            source, destination = clock_of(path["from"]), clock_of(path["to"])
            if source is None or destination is None or source == destination:
                continue
            delay = sum(float(segment["delay"]) for segment in path["path"])
            start = path["path"][0]["from"]["cell"]
            end = path["path"][-1]["to"]["cell"]
            if delay > worst.get((source, destination), (-1.0,))[0]:
                worst[(source, destination)] = (delay, start, end)

        # Every net that lands in another domain, with its own routed delay
        nets = {}
        unregistered = {}
        for net in report["detailed_net_timings"]:
            source = clock_of(net["event"])
            driver = cells[net["driver"]]
            registered = driver["type"] != "TRELLIS_COMB" or driver["parameters"].get("MODE") == "DPRAM"
            for endpoint in net["endpoints"]:
                destination = clock_of(endpoint["event"])
                if source is None or destination is None or source == destination:
                    continue
                if not registered:
                    unregistered.setdefault((source, destination), set()).add(
                        f"{net['driver']} -> {endpoint['cell']}.{endpoint['port']}")
                delay = float(endpoint["delay"][1])
                entry = nets.setdefault((source, destination), [0, -1.0, None])
                entry[0] += 1
                if delay > entry[1]:
                    entry[1] = delay
                    entry[2] = f"{net['driver']} -> {endpoint['cell']}.{endpoint['port']}"
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"cdc_delays: FAIL: {error}")
        return 1

    pairs = sorted(set(worst) | set(nets))
    lines = []
    # The limit is the faster clock's period. A Gray count or FIFO pointer must
    # settle within it, which is tighter than the destination period alone.
    lines.append(f"{'source':<16}{'destination':<16}{'nets':>6}{'path ns':>10}{'dest ns':>9}{'limit ns':>10}"
                 f"{'margin ns':>11}  result")
    failures = 0
    for pair in pairs:
        if pair not in worst:
            print(f"cdc_delays: FAIL: crossing {pair[0]} -> {pair[1]} has nets but no timed path")
            return 1
        for clock in pair:
            if clock not in period:
                print(f"cdc_delays: FAIL: no period for clock {clock}")
                return 1
        delay, start, end = worst[pair]
        count = nets.get(pair, [0])[0]
        limit = min(period[pair[0]], period[pair[1]])
        margin = limit - delay
        # A crossing net driven by logic can glitch into the other domain,
        # whatever its delay, so it fails the pair
        result = "PASS" if margin > 0 and pair not in unregistered else "FAIL"
        failures += result == "FAIL"
        lines.append(f"{pair[0]:<16}{pair[1]:<16}{count:>6}{delay:>10.2f}{period[pair[1]]:>9.2f}{limit:>10.2f}"
                     f"{margin:>11.2f}  {result}")
        lines.append(f"    worst path {start} -> {end}")
        if pair in nets:
            lines.append(f"    worst last net {nets[pair][1]:.2f} ns, {nets[pair][2]}")
        for item in sorted(unregistered.get(pair, ())):
            lines.append(f"    logic, not a register, drives {item}")
    hazards = sum(len(items) for items in unregistered.values())
    lines.append(f"{len(pairs)} crossings, {failures} failed, "
                 f"{hazards} crossing nets driven by logic")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(f"# Generated by tools/cdc_delays.py from {Path(args.report).name}\n\n" + text)
    print(text, end="")
    if not pairs:
        print("cdc_delays: FAIL: no crossing found, which a multi-clock design cannot have")
        return 1
    return 2 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
