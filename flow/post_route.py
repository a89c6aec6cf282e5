# -----------------------------------------------------------------------------
# post_route.py  Hold repair, routed delays and source identification
# -----------------------------------------------------------------------------

import os
import re
from pathlib import Path

flow = Path(__file__).resolve().parent
tools = flow.parent / "tools"

# Clock tree for the repair
exec(compile((tools / "routed_delays.py").read_text(), str(tools / "routed_delays.py"), "exec"))

exec(compile((flow / "hold_repair.py").read_text(), str(flow / "hold_repair.py"), "exec"))

# Timing report and delays again, with the detours in place
if repaired:
    ctx.route()
    exec(compile((tools / "routed_delays.py").read_text(), str(tools / "routed_delays.py"), "exec"))

# Source identification
# Every identification LUT keeps the netlist's constant until here, so the
# commit written now changes no placement or route.
identity_cells = {}
for name, cell in ctx.cells:
    match = re.search(r"(?:^|\.)g_identity\[(\d+)\]\.lut$", name)
    if match:
        identity_cells[int(match.group(1))] = cell

if identity_cells:
    commit = os.environ.get("SOURCE_COMMIT", "")
    dirty = os.environ.get("SOURCE_DIRTY", "")
    if sorted(identity_cells) != list(range(33)):
        raise SystemExit(f"source_id: FAIL: identification bits {sorted(identity_cells)}, expected 0 to 32")
    if not re.fullmatch(r"[0-9a-fA-F]{8}", commit) or dirty not in ("0", "1"):
        raise SystemExit(f"source_id: FAIL: SOURCE_COMMIT={commit!r} SOURCE_DIRTY={dirty!r}, "
                         "expected eight hex digits and 0 or 1")
    value = int(dirty) << 32 | int(commit, 16)
    for index, cell in identity_cells.items():
        if cell.type != "TRELLIS_COMB":
            raise SystemExit(f"source_id: FAIL: {cell.name} is {cell.type}, not a LUT")
        cell.setParam("INITVAL", "1" * 16 if value >> index & 1 else "0" * 16)
    print(f"source_id: commit {commit.lower()}, dirty {dirty}, {len(identity_cells)} LUTs written")
