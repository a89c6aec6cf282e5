# -----------------------------------------------------------------------------
# test_release_flow.py  Seeds and options of the place-and-route runs
# -----------------------------------------------------------------------------

import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--force", "--ignore-loops",
             "--ignore-rel-clk")


def nextpnr_runs(target, *settings):
    result = subprocess.run(["make", "--no-print-directory", "-n", target, *settings], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = result.stdout.replace("\\\n", " ")
    return [line for line in text.splitlines() if re.search(r"(^|[\s;])nextpnr-ecp5 ", line)]


def check_runs(runs):
    seeds = []
    for line in runs:
        for option in FORBIDDEN:
            if option in line.split():
                raise AssertionError(f"{option} in {line}")
        found = re.findall(r"--seed (\d+)", line)
        if len(found) != 1:
            raise AssertionError(f"no single seed in {line}")
        seeds.append(int(found[0]))
    return sorted(seeds)


def test_committed_seed_is_one():
    assert check_runs(nextpnr_runs("pnr")) == [1]


def test_seed_runs_use_release_options():
    assert check_runs(nextpnr_runs("pnr-seeds")) == [1, 2, 3, 4]


@pytest.mark.parametrize("setting", [
    "NEXTPNR=nextpnr-ecp5 --85k --package CABGA554 --speed 8 --timing-allow-fail",
    "NEXTPNR=nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf-allow-unconstrained",
])
def test_allow_option_is_caught(setting):
    with pytest.raises(AssertionError):
        check_runs(nextpnr_runs("pnr-seeds", setting))


# ---- Release at both grades ----------------------------------------------------

# make -n still runs the recursive make lines of the release, so each grade's
# seed commands land in its own log in the work folder
def test_release_places_both_grades(tmp_path):
    # Outside a git checkout (the planted-bug copies) the commit is empty, as in make
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    work = tmp_path / f"release-{commit}"
    work.mkdir()
    result = subprocess.run(["make", "--no-print-directory", "-n", "release-pnr", f"BUILD={tmp_path}"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    synthesis = [number for number, line in enumerate(lines) if line.startswith("FLOW_OUT=") and "yosys" in line]
    grades = [number for number, line in enumerate(lines) if "release-pnr-speed8 release-pnr-speed7" in line]
    assert len(synthesis) == 1 and len(grades) == 1 and synthesis[0] < grades[0], result.stdout
    for grade in ("8", "7"):
        runs = nextpnr_lines((work / f"pnr-seeds-speed{grade}.log").read_text())
        assert check_runs(runs) == [1, 2, 3, 4], runs
        assert all(f"--speed {grade} " in line for line in runs), runs


def nextpnr_lines(text):
    text = text.replace("\\\n", " ")
    return [line for line in text.splitlines() if re.search(r"(^|[\s;])nextpnr-ecp5 ", line)]
