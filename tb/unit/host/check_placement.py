#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_placement.py  Capture bench placements against the budget's emulation
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "tools"))
import io_budget  # noqa: E402

LINE = re.compile(r"^  high (\d+) ps, insertion (\d+) ps: data tap (\d+), sample margin (-?\d+) ps$")

# Launch to pin delay of the bench's PHY model
PHY_LAUNCH_PS = 500

# At the bench's insertions a data edge can meet a sampling edge exactly,
# and the models then sample the old value, so the emulation is run this
# much earlier to break the tie the same way
TIE_PS = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="run.log of tb_rgmii_rx_train")
    parser.add_argument("--tap-ps", type=int, required=True, help="+delay_tap_ps of that run")
    args = parser.parse_args()

    compared = 0
    differ = []
    for line in Path(args.log).read_text().splitlines():
        found = LINE.match(line)
        if not found:
            continue
        high, insertion, tap = int(found[1]), int(found[2]), int(found[3])
        shifted = (insertion + io_budget.RX_CLOCK_TAPS * args.tap_ps - PHY_LAUNCH_PS - TIE_PS) / 1000.0
        state = io_budget.rx_search(shifted, high / 1000.0, args.tap_ps / 1000.0, 0.0, 8.0)
        used = io_budget.rx_tracking(shifted, high / 1000.0, args.tap_ps / 1000.0, 8.0, state)
        compared += 1
        if tap not in used:
            differ.append(f"high {high} ps, insertion {insertion} ps: bench tap {tap}, emulation {used} "
                          f"({state.case})")
    for item in differ[:10]:
        print(f"check_placement: {item}")
    if compared == 0:
        print(f"check_placement: FAIL: no placement lines in {args.log}")
        return 1
    if differ:
        print(f"check_placement: FAIL: {len(differ)} of {compared} placements at {args.tap_ps} ps differ")
        return 1
    print(f"check_placement: PASS: {compared} placements at {args.tap_ps} ps equal to the emulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
