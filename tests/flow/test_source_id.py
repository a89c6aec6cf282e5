# -----------------------------------------------------------------------------
# test_source_id.py  Commit written after routing, read from the configuration
# -----------------------------------------------------------------------------

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PROBE = ROOT / "tests" / "cases" / "identity"
IDENTITY = re.compile(r"(?:^|\.)g_identity\[(\d+)\]\.lut$")

# Two commits whose bits differ in every position, with opposite dirty bits
RUNS = {
    "first":  {"SOURCE_COMMIT": "a5c30f96", "SOURCE_DIRTY": "0"},
    "second": {"SOURCE_COMMIT": "5a3cf069", "SOURCE_DIRTY": "1"},
    "unset":  {},
}


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    work = tmp_path_factory.mktemp("netlist")
    sources = " ".join(str(path) for path in sorted((ROOT / "rtl").glob("*.v")))
    subprocess.run(["yosys", "-q", "-p",
                    f"read_verilog -defer {sources} {PROBE}/identity_probe.v; "
                    f"synth_ecp5 -nowidelut -top identity_probe -json {work}/probe.json"],
                   check=True, cwd=ROOT)
    return work / "probe.json"


# The three runs place side by side, one process each
@pytest.fixture(scope="module")
def routed(tmp_path_factory, netlist):
    runs = {}
    for name, identity in RUNS.items():
        work = tmp_path_factory.mktemp(name)
        environment = {key: value for key, value in os.environ.items() if not key.startswith("SOURCE_")}
        environment.update(identity, ROUTED_DELAYS_OUT=str(work / "routed_delays.json"), HOLD_REPAIR_SPEED="8")
        log = open(work / "nextpnr.log", "w")
        process = subprocess.Popen(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
                                    "--json", netlist, "--lpf", PROBE / "identity_probe.lpf",
                                    "--post-route", ROOT / "flow" / "post_route.py",
                                    "--write", work / "routed.json", "--textcfg", work / "top.config"],
                                   stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        runs[name] = (work, process, log)
    results = {}
    for name, (work, process, log) in runs.items():
        status = process.wait(timeout=900)
        log.close()
        results[name] = (work, status, (work / "nextpnr.log").read_text())
    return results


def source_id(work, *extra):
    result = subprocess.run([sys.executable, str(ROOT / "tools" / "source_id.py"),
                             "--routed", str(work / "routed.json"), "--config", str(work / "top.config"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def identity_words(work):
    cells = json.loads((work / "routed.json").read_text())["modules"]["top"]["cells"]
    words = set()
    for name, cell in cells.items():
        if IDENTITY.search(name):
            x, y, slice_name = re.match(r"X(\d+)/Y(\d+)/(SLICE[A-D]\.K[01])$", cell["attributes"]["NEXTPNR_BEL"]).groups()
            words.add((f"R{y}C{x}", f"{slice_name}.INIT"))
    return cells, words


def config_lines(work, skip):
    lines = []
    tile = None
    for line in (work / "top.config").read_text().splitlines():
        if line.startswith(".tile "):
            tile = line.split()[1].split(":")[0]
        if line.startswith("word: ") and (tile, line.split()[1]) in skip:
            continue
        lines.append(line)
    return lines


def test_both_commits_written(routed):
    for name in ("first", "second"):
        work, status, log = routed[name]
        assert status == 0, log
        commit = RUNS[name]["SOURCE_COMMIT"]
        assert f"source_id: commit {commit}, dirty {RUNS[name]['SOURCE_DIRTY']}, 33 LUTs written" in log, log


def test_placement_and_routing_identical(routed):
    first, _, _ = routed["first"]
    second, _, _ = routed["second"]
    cells_first, words_first = identity_words(first)
    cells_second, words_second = identity_words(second)
    assert len(words_first) == 33 and words_first == words_second

    differing = set()
    assert cells_first.keys() == cells_second.keys()
    for name, cell in cells_first.items():
        other = cells_second[name]
        assert cell["type"] == other["type"] and cell["attributes"] == other["attributes"], name
        if cell["parameters"] != other["parameters"]:
            assert IDENTITY.search(name), name
            assert {key for key in cell["parameters"] if cell["parameters"][key] != other["parameters"][key]} \
                == {"INITVAL"}, name
            differing.add(name)
    assert len(differing) == 33

    nets_first = json.loads((first / "routed.json").read_text())["modules"]["top"]["netnames"]
    nets_second = json.loads((second / "routed.json").read_text())["modules"]["top"]["netnames"]
    assert nets_first == nets_second
    assert any("ROUTING" in net["attributes"] for net in nets_first.values())

    assert config_lines(first, words_first) == config_lines(second, words_second)
    assert config_lines(first, set()) != config_lines(second, set())


def test_configuration_reads_commit(routed):
    for name in ("first", "second"):
        work, _, _ = routed[name]
        status, output = source_id(work, "--expect-commit", RUNS[name]["SOURCE_COMMIT"],
                                   "--expect-dirty", RUNS[name]["SOURCE_DIRTY"])
        assert status == 0, output
        commit = int(RUNS[name]["SOURCE_COMMIT"], 16)
        assert f"SOURCE_COMMIT  0x{commit >> 16:04X}_{commit & 0xFFFF:04X}" in output, output


def test_other_commit_fails(routed):
    work, _, _ = routed["first"]
    status, output = source_id(work, "--expect-commit", RUNS["second"]["SOURCE_COMMIT"])
    assert status == 1 and "source_id: FAIL" in output, output
    status, output = source_id(work, "--expect-dirty", "1")
    assert status == 1 and "source_id: FAIL" in output, output


def test_unconstant_lut_fails(routed, tmp_path):
    work, _, _ = routed["first"]
    _, words = identity_words(work)
    tile, word = sorted(words)[0]
    text = []
    current = None
    for line in (work / "top.config").read_text().splitlines():
        if line.startswith(".tile "):
            current = line.split()[1].split(":")[0]
        if current == tile and line.startswith(f"word: {word} "):
            line = f"word: {word} 0000000011111111"
        text.append(line)
    (tmp_path / "top.config").write_text("\n".join(text) + "\n")
    (tmp_path / "routed.json").symlink_to(work / "routed.json")
    status, output = source_id(tmp_path)
    assert status == 1 and "not a constant" in output, output


def test_missing_commit_stops_the_run(routed):
    _, status, log = routed["unset"]
    assert status != 0
    assert "source_id: FAIL: SOURCE_COMMIT=''" in log, log
