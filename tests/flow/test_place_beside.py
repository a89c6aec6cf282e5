# -----------------------------------------------------------------------------
# test_place_beside.py  Reset copy moves on a small model of the fabric
# -----------------------------------------------------------------------------

import runpy
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "place_beside.py"
COPY = "u_link_r.core.event_fifo.reset_handshake.local_rd_reset.copy"
LOCKED = 5
USER = 6
PORT_IN, PORT_OUT = "in", "out"


# ---- Fabric model ----------------------------------------------------------------

# Every tile holds FLOPS flop sites, and the flops of one tile must share
# their clock and LSR net, as in an ECP5 slice pair
class Pairs(dict):
    def __iter__(self):
        return iter(self.items())


class Fabric:
    FLOPS = 4

    def __init__(self, size=30):
        self.bels = [(x, y, index) for x in range(size) for y in range(size) for index in range(self.FLOPS + 1)]
        self.bound = {}
        self.cells = Pairs()
        self.nets = Pairs()

    def getBels(self):
        return self.bels

    # The last site of a tile holds logic
    def getBelType(self, bel):
        return "TRELLIS_COMB" if bel[2] == self.FLOPS else "TRELLIS_FF"

    def getBelLocation(self, bel):
        return SimpleNamespace(x=bel[0], y=bel[1])

    def getBelsByTile(self, x, y):
        return [(x, y, index) for index in range(self.FLOPS)]

    def getBoundBelCell(self, bel):
        return self.bound.get(bel)

    def checkBelAvail(self, bel):
        return bel not in self.bound

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bound, bel
        self.bound[bel] = cell
        cell.bel, cell.belStrength = bel, strength

    def unbindBel(self, bel):
        cell = self.bound.pop(bel)
        cell.bel, cell.belStrength = None, 0

    def isBelLocationValid(self, bel, explain):
        flops = [self.bound[site] for site in self.getBelsByTile(bel[0], bel[1]) if site in self.bound]
        return len({(flop.clock, flop.lsr) for flop in flops}) <= 1

    # A cell with its output net driving the given cells
    def add(self, name, bel, kind="TRELLIS_FF", clock="clk", lsr=None, strength=LOCKED):
        cell = SimpleNamespace(name=name, type=kind, clock=clock, lsr=lsr, bel=None, belStrength=0,
                               ports=Pairs())
        self.cells[name] = cell
        self.bindBel(bel, cell, strength)
        return cell

    def connect(self, driver, loads, name=None):
        net = SimpleNamespace(name=name, users=[], driver=SimpleNamespace(cell=driver))
        if name:
            self.nets[name] = net
        driver.ports[f"Q{len(driver.ports)}"] = SimpleNamespace(net=net, type=PORT_OUT)
        for load in loads:
            net.users.append(SimpleNamespace(cell=load))
            load.ports[f"I{len(load.ports)}"] = SimpleNamespace(net=net, type=PORT_IN)
        return net


def run(fabric):
    runpy.run_path(str(SCRIPT), init_globals={
        "ctx": fabric, "PortType": SimpleNamespace(PORT_IN=PORT_IN, PORT_OUT=PORT_OUT),
        "STRENGTH_LOCKED": LOCKED})


def distance(bel, spot):
    return abs(bel[0] - spot[0]) + abs(bel[1] - spot[1])


# A copy far from its nine loads, which lie around X10/Y10
def copy_with_loads(fabric, first=(2, 2, 0), last=(25, 25, 0)):
    stage = fabric.add(f"{COPY}.stage_TRELLIS_FF_Q", first, lsr="rst_proc")
    held = fabric.add(f"{COPY}.local_stage.held_TRELLIS_FF_Q", last)
    spots = [(8, 9), (9, 10), (10, 10), (10, 11), (11, 10), (10, 9), (12, 12), (9, 8), (11, 11)]
    loads = [fabric.add(f"load_{index}", (x, y, Fabric.FLOPS), kind="TRELLIS_COMB")
             for index, (x, y) in enumerate(spots)]
    fabric.connect(stage, [held])
    fabric.connect(held, loads)
    return stage, held


# ---- Cases -------------------------------------------------------------------------

def test_last_stage_moves_beside_its_loads(capsys):
    fabric = Fabric()
    stage, held = copy_with_loads(fabric)
    run(fabric)
    assert distance(held.bel, (10, 10)) == 0
    assert "0 tiles from the median of 9 loads" in capsys.readouterr().out


# The first stage's data input is the constant 0, and a move beside the last
# stage left it without a route in host_if
def test_first_stage_stays(capsys):
    fabric = Fabric()
    stage, held = copy_with_loads(fabric)
    run(fabric)
    assert stage.bel == (2, 2, 0)


def test_copy_without_second_flop_fails():
    fabric = Fabric()
    fabric.add(f"{COPY}.local_stage.held_TRELLIS_FF_Q", (5, 5, 0))
    with pytest.raises(SystemExit, match="has 1 flops"):
        run(fabric)


def test_design_without_copies_fails():
    fabric = Fabric()
    fabric.add("u_unit.flop", (5, 5, 0))
    with pytest.raises(SystemExit, match="no local reset copy"):
        run(fabric)


# Every tile within 6 of X10/Y10 holds one flop with an LSR, so a plain flop
# finds no free legal site there, as the event FIFO copy on seed 2 of 3e9be28
def crowd(fabric, strength=LOCKED):
    for x in range(30):
        for y in range(30):
            if 0 < distance((x, y), (10, 10)) <= 6 or (x, y) == (10, 10):
                fabric.add(f"u_proc.flop_{x}_{y}", (x, y, 1), lsr="rst_proc", strength=strength)


def test_crowded_copy_makes_room(capsys):
    fabric = Fabric()
    stage, held = copy_with_loads(fabric)
    crowd(fabric)
    run(fabric)
    assert distance(held.bel, (10, 10)) <= 6, capsys.readouterr().out
    output = capsys.readouterr().out
    assert "beyond" not in output and "1 flops moved aside" in output

    # The flop moved aside is within two tiles of its site, beside flops of its own LSR
    moved = fabric.cells["u_proc.flop_10_10"]
    assert distance(moved.bel, (10, 10)) <= 2 and fabric.isBelLocationValid(moved.bel, False)
    assert fabric.isBelLocationValid(held.bel, False)


def test_user_fixed_flops_stay(capsys):
    fabric = Fabric()
    stage, held = copy_with_loads(fabric)
    crowd(fabric, strength=USER)
    run(fabric)
    assert distance(held.bel, (10, 10)) == 7
    assert "beyond 6 tiles" in capsys.readouterr().out
    assert fabric.cells["u_proc.flop_10_10"].bel == (10, 10, 1)


# A flop fed by a LUT of its own tile keeps its site, so the copy stays out
def test_flops_fed_in_their_tile_stay(capsys):
    fabric = Fabric()
    stage, held = copy_with_loads(fabric)
    crowd(fabric)
    for x in range(30):
        for y in range(30):
            name = f"u_proc.flop_{x}_{y}"
            if name not in fabric.cells:
                continue
            logic = fabric.bound.get((x, y, Fabric.FLOPS))
            if logic is None:
                logic = fabric.add(f"u_proc.logic_{x}_{y}", (x, y, Fabric.FLOPS), kind="TRELLIS_COMB")
            net = SimpleNamespace(users=[SimpleNamespace(cell=fabric.cells[name])],
                                  driver=SimpleNamespace(cell=logic))
            fabric.cells[name].ports["DI"] = SimpleNamespace(net=net, type=PORT_IN)
    run(fabric)
    assert "beyond 6 tiles" in capsys.readouterr().out
    assert fabric.cells["u_proc.flop_10_10"].bel == (10, 10, 1)


# ==== Copy whose output is an OR ============================================

# The set flop and the plain flop both feed the OR's LUT, whose net
# local_stage.either drives the nine loads around X10/Y10
def copy_with_or(fabric, gate_kind="TRELLIS_COMB", plain=True, net_name=f"{COPY}.local_stage.either"):
    stage = fabric.add(f"{COPY}.stage_TRELLIS_FF_Q", (2, 2, 0), lsr="rst_proc")
    name = f"{COPY}.local_stage.held_TRELLIS_FF_Q" if plain else f"{COPY}.stage_TRELLIS_FF_Q_1"
    held = fabric.add(name, (25, 25, 0))
    gate = fabric.add(f"{COPY}.local_stage.either_LUT4_Z", (25, 24, Fabric.FLOPS), kind=gate_kind)
    spots = [(8, 9), (9, 10), (10, 10), (10, 11), (11, 10), (10, 9), (12, 12), (9, 8), (11, 11)]
    loads = [fabric.add(f"load_{index}", (x, y, Fabric.FLOPS), kind="TRELLIS_COMB")
             for index, (x, y) in enumerate(spots)]
    fabric.connect(stage, [held, gate])
    fabric.connect(held, [gate])
    fabric.connect(gate, loads, net_name)
    return stage, held, gate


def test_or_and_plain_flop_move_beside_the_loads(capsys):
    fabric = Fabric()
    stage, held, gate = copy_with_or(fabric)
    run(fabric)
    output = capsys.readouterr().out
    assert distance(gate.bel, (10, 10)) <= 2, output
    assert distance(held.bel, gate.bel) == 0, output
    assert stage.bel == (2, 2, 0)
    assert "from the median of 9 loads" in output and "plain flop 0 tiles from the OR" in output, output


def test_or_not_driven_by_a_lut_fails():
    fabric = Fabric()
    copy_with_or(fabric, gate_kind="TRELLIS_RAMW")
    with pytest.raises(SystemExit, match="is not driven by a LUT"):
        run(fabric)


def test_or_without_plain_flop_fails():
    fabric = Fabric()
    copy_with_or(fabric, plain=False)
    with pytest.raises(SystemExit, match="no single plain flop"):
        run(fabric)


# nextpnr may keep another alias of the OR's net, such as the unit's rst_local
def test_or_found_by_its_inputs_under_another_name(capsys):
    fabric = Fabric()
    stage, held, gate = copy_with_or(fabric, net_name="u_link_r.core.event_fifo.rd_rst_local")
    run(fabric)
    output = capsys.readouterr().out
    assert distance(gate.bel, (10, 10)) <= 2 and distance(held.bel, gate.bel) == 0, output
