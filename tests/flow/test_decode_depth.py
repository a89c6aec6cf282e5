# -----------------------------------------------------------------------------
# test_decode_depth.py  LUT depth of the Gray decode stages
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "gray_depth"


def synthesize(work, decoder):
    netlist = work / "context.json"
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog {decoder} {ROOT}/rtl/sync_bits.v {CASES}/gray_context.v; "
                    f"synth_ecp5 -nowidelut -top gray_context -json {netlist}"], check=True)
    return netlist


def depth_check(netlist, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "decode_depth.py"),
                             "--netlist", str(netlist), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def staged(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("staged"), ROOT / "rtl" / "gray_sync.v")


def test_staged_decode_is_shallow(staged):
    status, output = depth_check(staged)
    assert status == 0, output
    assert "PASS: 5 stages of 2 decodes" in output


def test_limit_is_enforced(staged):
    status, output = depth_check(staged, "--limit", "0")
    assert status == 1 and "stages above 0 LUT levels" in output


# The decode before the stages were split, with the same register names
def test_one_stage_decode_fails(tmp_path):
    netlist = synthesize(tmp_path, CASES / "one_stage_decode.v")
    status, output = depth_check(netlist)
    assert status == 1 and "FAIL" in output


def test_netlist_without_decode_fails(tmp_path):
    netlist = tmp_path / "empty.json"
    netlist.write_text('{"modules": {"top": {"attributes": {"top": 1}, "cells": {}, "netnames": {}}}}')
    status, output = depth_check(netlist)
    assert status == 1 and "no Gray decode stage" in output
