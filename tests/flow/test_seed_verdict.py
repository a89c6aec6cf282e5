# -----------------------------------------------------------------------------
# test_seed_verdict.py  Seed set decided from each seed's status
# -----------------------------------------------------------------------------

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]


def verdict(work, statuses, committed="1"):
    for seed, status in statuses.items():
        if status is None:
            continue
        (work / f"seed{seed}").mkdir(parents=True, exist_ok=True)
        (work / f"seed{seed}" / "status").write_text(status + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "seed_verdict.py"), "--work", str(work),
                             "--seeds", *[str(seed) for seed in statuses], "--committed", committed],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_every_seed_passing_passes(tmp_path):
    status, output = verdict(tmp_path, {1: "0", 2: "0", 3: "0", 4: "0"})
    assert status == 0 and "PASS" in output, output


# One other seed missing, as grade 8 seed 3 at 1896ccc, is no miss of the set
def test_one_other_seed_missing_passes(tmp_path):
    status, output = verdict(tmp_path, {1: "0", 2: "0", 3: "2", 4: "0"})
    assert status == 0 and "seeds 3 missed" in output, output


@pytest.mark.parametrize("statuses, reason", [
    ({1: "2", 2: "0", 3: "0", 4: "0"}, "committed seed 1 did not pass"),
    ({1: "0", 2: "2", 3: "2", 4: "2"}, "no other seed passed"),
    ({1: "0", 2: "0", 3: "1", 4: "0"}, "seeds 3 not judged"),
    ({1: "0", 2: "0", 3: "0", 4: None}, "seeds 4 not judged"),
    ({1: "0", 2: "0", 3: "passed", 4: "0"}, "seeds 3 not judged"),
])
def test_real_miss_or_unjudged_seed_fails(tmp_path, statuses, reason):
    status, output = verdict(tmp_path, statuses)
    assert status == 1 and reason in output, output


def test_committed_seed_outside_the_set_fails(tmp_path):
    status, output = verdict(tmp_path, {2: "0", 3: "0"}, committed="1")
    assert status == 1 and "must hold the committed seed" in output, output


# The recipe of make pnr sorts each step into the status file and pnr-seeds
# decides from those files, never from the exit status of the seed runs
def test_pnr_seeds_decides_from_status_files():
    result = subprocess.run(["make", "--no-print-directory", "-n", "pnr-seeds"], cwd=ROOT,
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = result.stdout.replace("\\\n", " ")
    assert "seed_verdict.py" in text and "--committed 1" in text, text
    assert len(re.findall(r"echo \$status > \S+/seed\d/status;\s+exit \$status", text)) == 4, text
