# -----------------------------------------------------------------------------
# test_check_constraints.py  Constraint check on good and broken inputs
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "check_constraints.py"
INPUTS = {
    "pins":   "doc/spec/pins.rst",
    "clocks": "doc/spec/clocks.rst",
    "lpf":    "constraints/shamisen_ta.lpf",
    "top":    "rtl/top.v",
    "flow":   "mk/flow.mk",
}


def run_check(tmp_path, edit=None):
    arguments = [sys.executable, str(TOOL)]
    for key, relative in INPUTS.items():
        text = (ROOT / relative).read_text()
        if edit and edit[0] == key:
            assert edit[1] in text, f"{edit[1]!r} not found in {relative}"
            text = text.replace(edit[1], edit[2], 1)
        copy = tmp_path / Path(relative).name
        copy.write_text(text)
        arguments += [f"--{key}", str(copy)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_committed_files_pass(tmp_path):
    status, output = run_check(tmp_path)
    assert status == 0, output
    assert "PASS" in output


BROKEN = [
    ("lpf",    'FREQUENCY PORT "rgmii_rxc"        125 MHz;',
               'FREQUENCY PORT "rgmii_rxc"        12.5 MHz;',           "eth_rx"),
    ("lpf",    'SITE "AA26";',                  'SITE "AB26";',            "mdio"),
    ("lpf",    'FREQUENCY NET "clk_proc"',      'FREQENCY NET "clk_proc"', "not understood"),
    ("lpf",    "BANK 6 VCCIO 2.5 V;",           "BANK 6 VCCIO 3.3 V;",     "bank 6"),
    ("lpf",    '"link_r_data[3]"       IO_TYPE=LVDS ',
               '"link_r_data[3]"       IO_TYPE=LVCMOS33 ',                 "link_r_data[3]"),
    ("top",    ".CLKOS_DIV    (4)",             ".CLKOS_DIV    (5)",       "CLKOS_DIV"),
    ("flow",   "SPEED          := 8",           "SPEED          := 7",     "speed grade"),
    ("pins",   "pps_in            AA1",         "pps_in            AE2",   "pps_in"),
    ("clocks", "link_l_clk pin, ECLKSYNCB           200",
               "link_l_clk pin, ECLKSYNCB           400",                  "link_l_eclk"),
]


@pytest.mark.parametrize("key, before, after, expected", BROKEN)
def test_broken_input_fails(tmp_path, key, before, after, expected):
    status, output = run_check(tmp_path, (key, before, after))
    assert status != 0, output
    assert "FAIL" in output
    assert expected in output, output
