# -----------------------------------------------------------------------------
# post_route.py  Hold repair, routed delays and source identification
# -----------------------------------------------------------------------------

import json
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

# Registers moved for the arcs still short
moved = 0
if misses and "move" in STEPS:
    tree = json.loads(Path(os.environ["ROUTED_DELAYS_OUT"]).read_text())
    clock_pins, earliest, roots = pnr_report.clock_arrivals(tree, lut_delay)
    exec(compile((flow / "hold_move.py").read_text(), str(flow / "hold_move.py"), "exec"))

    # A move step that stops leaves its arcs as misses. The router then
    # completes any net that the step left open, and the delays are read again.
    try:
        moved_labels, move_reasons, move_lines = move_repair([miss[:3] for miss in misses])
    except (Exception, SystemExit) as error:
        print(f"hold_repair: move step stopped: {type(error).__name__}: {error}")
        moved_labels, move_reasons, move_lines = set(), {}, []
        ctx.route()
        exec(compile((tools / "routed_delays.py").read_text(), str(tools / "routed_delays.py"), "exec"))
    for line in move_lines:
        print(line)
    moved = len(moved_labels)
    repaired += moved
    misses = [(label, clock, slack, reason + "; " + move_reasons.get(label, ["no move tried"])[-1])
              for label, clock, slack, reason in misses if label not in moved_labels]

print(f"hold_repair: speed grade {SPEED}, margin {MARGIN:.3f} ns, least delays, {checked} arcs checked, "
      f"{len(candidates)} below margin, {repaired} repaired, {len(misses)} missed")
print(f"hold_move: {moved} arcs repaired by moving a register")

# An arc left short is a miss of the run, not a stop. nextpnr goes on to
# write its timing report, and the run summary lists each miss and fails.
for label, clock, slack, reason in misses:
    print(f"hold_repair: not repaired: {label} {clock} hold {slack:+.3f} ns: {reason}")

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
