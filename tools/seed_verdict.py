#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# seed_verdict.py  Pass or fail of a place-and-route seed set
# -----------------------------------------------------------------------------

"""Decide a set of place-and-route seeds from the status each seed wrote.

Every seed of make pnr writes one status to its work folder: 0 when every
check passed, 2 when every check ran and at least one reported a miss, and 1
when a tool or check could not run. The set passes when the committed seed
passes and at least one other seed passes. A seed without a status, with a
status of 1 or with anything else in the file fails the set, because it was
not judged.
"""

import argparse
import sys
from pathlib import Path

RESULTS = {"0": "pass", "2": "miss", "1": "not judged"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder holding seedN/status")
    parser.add_argument("--seeds", required=True, nargs="+", type=int)
    parser.add_argument("--committed", required=True, type=int)
    args = parser.parse_args()

    if args.committed not in args.seeds or len(args.seeds) < 2:
        print(f"seed_verdict: FAIL: seeds {args.seeds} must hold the committed seed {args.committed} and another")
        return 1

    results = {}
    for seed in args.seeds:
        path = Path(args.work) / f"seed{seed}" / "status"
        text = path.read_text().strip() if path.exists() else None
        results[seed] = RESULTS.get(text, "not judged")
        detail = "no status" if text is None else f"status {text!r}"
        print(f"seed_verdict: seed {seed}: {results[seed]} ({detail})")

    problems = []
    unjudged = [seed for seed, result in results.items() if result == "not judged"]
    if unjudged:
        problems.append(f"seeds {' '.join(map(str, unjudged))} not judged")
    if results[args.committed] != "pass":
        problems.append(f"committed seed {args.committed} did not pass")
    others = [seed for seed, result in results.items() if seed != args.committed and result == "pass"]
    if not others:
        problems.append("no other seed passed")

    if problems:
        print(f"seed_verdict: FAIL: {', '.join(problems)}")
        return 1
    misses = [seed for seed, result in results.items() if result == "miss"]
    print(f"seed_verdict: PASS: committed seed {args.committed} and seeds "
          f"{' '.join(map(str, others))} passed" + (f", seeds {' '.join(map(str, misses))} missed" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
