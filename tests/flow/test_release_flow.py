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
