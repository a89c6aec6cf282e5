# -----------------------------------------------------------------------------
# run_cases.py  Build, simulate and check top-level cases
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import scenario  # noqa: E402
from tb.top.check import Checker  # noqa: E402


# A planted run needs only the power-up resets
PLANT_END_NS = 5000.0


def run_one(path, args):
    case = scenario.load_case(path)
    work = os.path.join(args.work, case.name)
    started = time.time()
    if case.status == "open":
        return case, "open", [], 0.0

    os.makedirs(work, exist_ok=True)
    for stale in ("tb_frames.txt", "coverage.dat", "verdict.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    try:
        built = scenario.Scenario(case)
        built.build()
        built.write(work)
    except Exception as error:  # a case that cannot be built is a failure
        return case, "fail", [f"scenario build failed: {error!r}"], time.time() - started

    # Flops and block RAM start at zero, as the device leaves them after
    # configuration (global reset and EBR initial values)
    command = [args.sim] + built.plusargs(work) + [f"+verilator+seed+{case.seed}", "+verilator+rand+reset+0"]
    if args.coverage:
        command.append(f"+verilator+coverage+file+{work}/coverage.dat")
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None

    checker = Checker(work)
    checker.check()
    messages = list(checker.failures)
    if code is None:
        messages.insert(0, f"simulation exceeded the wall-clock limit of {args.timeout} s")
    elif code != 0:
        messages.insert(0, f"simulation exited with code {code} (see {work}/sim.log)")
    verdict = "pass" if not messages else "fail"
    if verdict == "fail" and case.status == "known-miss":
        verdict = "known-miss"
    with open(os.path.join(work, "verdict.txt"), "w") as record:
        record.write(verdict + "\n")
    return case, verdict, messages + [f"info: {line}" for line in checker.info], time.time() - started


def plant_ports(path, args):
    """Force each port's ready or valid for one edge of its power-up reset.

    The run ends early, and it passes only if every port's check reports
    its planted edge.
    """
    case = scenario.load_case(path)
    work = os.path.join(args.work, case.name + "_planted")
    os.makedirs(work, exist_ok=True)
    built = scenario.Scenario(case)
    built.build()
    built.write(work)

    # The first plusarg of a name is the one taken, so the early end goes ahead
    command = [args.sim, f"+end_ns={PLANT_END_NS:.0f}", f"+plant_ports={args.plant_ports}"]
    command += built.plusargs(work) + [f"+verilator+seed+{case.seed}", "+verilator+rand+reset+0"]
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)

    summary, violations = read_ports(os.path.join(work, "tb_frames.txt"))
    missed = []
    for name in sorted(summary):
        edges = [edge for port, edge in violations if port == name]
        caught = args.plant_ports in edges
        print(f"{'CAUGHT' if caught else 'MISSED':10s} {name} (violations at reset edges {edges[:6]})")
        if not caught:
            missed.append(name)
    if not summary:
        print("FAIL the planted run logged no port summary")
        return 1
    print(f"{len(summary) - len(missed)} ports caught, {len(missed)} missed")
    return 1 if missed else 0


def read_ports(path):
    """Port summary and (port, edge in reset) of each logged violation."""
    summary = {}
    violations = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts[:1] == ["ports"] and len(parts) == 4:
                summary[parts[1]] = int(parts[3])
            elif parts[:1] == ["port"] and len(parts) == 9:
                violations.append((parts[2], int(parts[4])))
    return summary, violations


def main():
    parser = argparse.ArgumentParser(description="Run top-level testbench cases")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--select", choices=["ci", "full", "all"], default="ci")
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--plant-ports", type=int, default=0,
                        help="force every port's ready or valid at this edge of its power-up reset")
    args = parser.parse_args()

    if not os.path.exists(args.sim):
        print(f"FAIL simulator {args.sim} was not built")
        print("0 passed, 1 failed")
        return 1

    if args.plant_ports:
        return max(plant_ports(path, args) for path in args.cases)

    selected = []
    for path in sorted(args.cases):
        case = scenario.load_case(path)
        if args.select == "ci" and not case.ci:
            continue
        if args.select == "full" and case.ci:
            continue
        selected.append(path)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, path, args) for path in selected]
        for future in concurrent.futures.as_completed(futures):
            case, verdict, messages, seconds = future.result()
            results.append((case, verdict))
            print(f"{verdict.upper():10s} {case.name} ({seconds:.0f} s) {case.title}")
            # Every port in reset is listed, other findings up to twelve
            limit = 12 if verdict != "pass" else 0
            shown = [line for line in messages if line.startswith("port ")]
            shown += [line for line in messages if not line.startswith(("info:", "port "))][:limit]
            for line in shown + [line for line in messages if line.startswith("info:")]:
                print(f"           {line}")
            if verdict in ("open", "known-miss") and case.reason:
                print(f"           reason: {case.reason}")
            sys.stdout.flush()

    passed = sum(1 for _, verdict in results if verdict == "pass")
    failed = sum(1 for _, verdict in results if verdict == "fail")
    known = sum(1 for _, verdict in results if verdict == "known-miss")
    print(f"{passed} passed, {failed} failed, {known} known misses")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
