import importlib
import sys
import types

import pytest

import delphinium_eco
from delphinium_eco import run
from delphinium_eco.model import Candidate, Edit


@pytest.fixture
def physical(monkeypatch):
    monkeypatch.setitem(sys.modules, "odb", types.ModuleType("odb"))
    sys.modules.pop("delphinium_eco.physical", None)
    module = importlib.import_module("delphinium_eco.physical")
    # the wire decoder needs OpenDB, so each stand-in wire hands over its shapes as they are
    monkeypatch.setattr(module, "wire_shapes", lambda wire: [
        ("rect", Layer(shape[0]), shape[1]) if len(shape) == 2 else (shape[0], Layer(shape[1]), shape[2])
        for shape in wire.shapes])
    monkeypatch.setattr(module.odb, "Point", Point, raising=False)
    yield module
    sys.modules.pop("delphinium_eco.physical", None)
    if hasattr(delphinium_eco, "physical"):
        delattr(delphinium_eco, "physical")


# a small technology, in dbu at 1000 per um

SPACING = {"M1": 18, "V1": 18, "M2": 24, "M3": 24}


class Layer:
    def __init__(self, name, kind="ROUTING", spacing=0):
        self.name = name
        self.kind = kind
        self.spacing = spacing

    def getName(self):
        return self.name

    def getType(self):
        return self.kind

    def getSpacing(self):
        return self.spacing


TECH_LAYERS = [Layer(name, "CUT" if name.startswith("V") else "ROUTING", spacing)
               for name, spacing in SPACING.items()]


class Box:
    def __init__(self, box, layer=None):
        self.box = tuple(box)
        self.layer = layer

    def getTechLayer(self):
        return Layer(self.layer) if self.layer else None

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


class Point:
    def __init__(self, x, y):
        self.place = [x, y]

    def x(self):
        return self.place[0]

    def y(self):
        return self.place[1]


class Transform:
    def __init__(self, x, y):
        self.offset = (x, y)

    def apply(self, point):
        point.place = [point.place[0] + self.offset[0], point.place[1] + self.offset[1]]


# a V1 cut with its M1 and M2 landings
VIAS = {"VIA12": [Box((-9, -22, 9, 22), "M1"), Box((-9, -9, 9, 9), "V1"), Box((-22, -9, 22, 9), "M2")]}


class Wire:
    def __init__(self, shapes):
        self.shapes = list(shapes)


class Net:
    def __init__(self, name, kind="SIGNAL", shapes=()):
        self.name = name
        self.kind = kind
        self.shapes = list(shapes)

    def getName(self):
        return self.name

    def getSigType(self):
        return self.kind

    def isSpecial(self):
        return self.kind in ("POWER", "GROUND")

    def getWire(self):
        return Wire(self.shapes) if self.shapes else None


class Term:
    def __init__(self, pin, net, shapes, kind="SIGNAL"):
        self.pin = pin
        self.net = net
        self.shapes = shapes
        self.kind = kind

    def getNet(self):
        return self.net

    def getSigType(self):
        return self.kind

    def getGeometries(self):
        return [(Layer(layer), Box(box)) for layer, box in self.shapes]

    def getMTerm(self):
        return types.SimpleNamespace(getName=lambda: self.pin)


# pin shapes of a two-input cell 0.54 um wide, from its origin
PINS = {"A": ("M1", (90, 45, 108, 225)), "B": ("M2", (200, 126, 340, 144)),
        "Y": ("M1", (414, 45, 432, 225))}
WIDTH = 540
HEIGHT = 270
ROW = 10000


class Inst:
    def __init__(self, name, x, nets, obstructions=()):
        self.name = name
        self.x = x
        self.obstructions = [Box(box, layer) for layer, box in obstructions]
        self.terms = []
        for pin, net in nets.items():
            layer, (x0, y0, x1, y1) = PINS[pin]
            self.terms.append(Term(pin, net, [(layer, (x + x0, ROW + y0, x + x1, ROW + y1))]))

    def getName(self):
        return self.name

    def getBBox(self):
        return Box((self.x, ROW, self.x + WIDTH, ROW + HEIGHT))

    def getITerms(self):
        return list(self.terms)

    def getLocation(self):
        return (self.x, ROW)

    def getOrient(self):
        return "R0"

    def getMaster(self):
        return types.SimpleNamespace(getObstructions=lambda: list(self.obstructions))

    def getTransform(self):
        return Transform(self.x, ROW)


class Block:
    def __init__(self, cells, wires):
        self.nets = {}
        self.insts = {}
        for name, x, pins, *obstructions in cells:
            nets = {pin: self.net(net) for pin, net in pins.items()}
            self.insts[name] = Inst(name, x, nets, *obstructions)
        for name, shapes in wires.items():
            self.net(name).shapes.extend(shapes)
        tech = types.SimpleNamespace(getLayers=lambda: list(TECH_LAYERS),
                                     findVia=lambda name: types.SimpleNamespace(
                                         getBoxes=lambda: VIAS[name]) if name in VIAS else None)
        self.database = types.SimpleNamespace(getTech=lambda: tech)

    def net(self, name):
        return self.nets.setdefault(name, Net(name))

    def findInst(self, name):
        return self.insts.get(name)

    def findNet(self, name):
        return self.nets.get(name)

    def getInsts(self):
        return list(self.insts.values())

    def getDbUnitsPerMicron(self):
        return 1000

    def getDb(self):
        return self.database

    def findVia(self, name):
        return None


# the resized cell at x 10 um with its load abutted on the right
RESIZED = "_0457_"
NEIGHBOUR = "_0782_"
CELLS = [(RESIZED, 10000, {"A": "net803", "B": "net1176", "Y": "_1276_"}),
         (NEIGHBOUR, 10540, {"A": "_1276_", "B": "net935", "Y": "net934"})]


def beside_y(gap):
    """An M1 wire running up the right of the resized cell's pin Y, gap dbu away."""
    return ("M1", (10432 + gap, 10100, 10450 + gap, 10200))


def above_b(gap):
    """An M2 wire running along the top of the resized cell's pin B, gap dbu away."""
    return ("M2", (10150, 10144 + gap, 10400, 10162 + gap))


def faults(physical, wires, cells=CELLS, moved=0, **touched):
    block = Block(cells, wires)
    reference = {name: () for name in touched.pop("held", ())}
    touched.setdefault("resized", {RESIZED})
    touched = physical.Touched(exact={RESIZED}, **touched)
    result = physical.CommitResult(displacement={RESIZED: moved})
    return physical.exact_faults(block, touched, result, reference)


# cells kept in place

def test_a_resized_cell_in_place_with_no_wire_near_it_passes(physical):
    wires = {"net934": [("M1", (10900, 10050, 10918, 10250))],
             "net935": [("M2", (10700, 10300, 11200, 10318))]}
    assert faults(physical, wires) == []


@pytest.mark.parametrize("layer, shape", [("M1", beside_y), ("M2", above_b)])
def test_a_neighbour_wire_closer_than_the_layer_spacing_sticks_the_cell(physical, layer, shape):
    gap = SPACING[layer] - 1
    assert faults(physical, {"net934": [shape(gap)]}) == [RESIZED]


@pytest.mark.parametrize("layer, shape", [("M1", beside_y), ("M2", above_b)])
def test_a_neighbour_wire_at_the_layer_spacing_passes(physical, layer, shape):
    assert faults(physical, {"net934": [shape(SPACING[layer])]}) == []


def test_the_spacing_is_taken_from_the_wire_layer(physical):
    # 20 dbu clears M1 but not M2
    assert faults(physical, {"net934": [beside_y(20)]}) == []
    assert faults(physical, {"net934": [above_b(20)]}) == [RESIZED]


def test_a_neighbour_via_counts_by_its_landing_shapes(physical):
    # the M1 landing ends 10 dbu from pin Y, the M2 landing is well clear of pin B
    assert faults(physical, {"net934": [("via", "VIA12", (10451, 10150))]}) == [RESIZED]
    assert faults(physical, {"net934": [("via", "VIA12", (10459, 10150))]}) == []


def test_a_neighbour_wire_closer_than_the_spacing_to_an_obstruction_sticks_the_cell(physical):
    # pin A ends 45 dbu below the wire and the obstruction 12 dbu below it
    cells = [CELLS[0] + ([("M1", (150, 240, 380, 258))],)] + CELLS[1:]
    wires = {"net934": [("M1", (10150, 10270, 10380, 10288))]}
    assert faults(physical, wires) == []
    assert faults(physical, wires, cells=cells) == [RESIZED]


def test_a_wire_of_the_cell_own_net_does_not_count(physical):
    # _1276_ also reaches the neighbour, so it is a net of a cell within the margin as well
    wires = {"_1276_": [("M1", (10414, 10120, 10700, 10138)), above_b(0)]}
    assert faults(physical, wires) == []


# nets routed again or held

@pytest.mark.parametrize("part", ["nets", "new", "kept", "held"])
def test_a_wire_that_the_commit_routes_again_or_holds_does_not_count(physical, part):
    given = {"nets": {"nets": {"net934"}},
             "new": {"new": {NEIGHBOUR: (10540, 10000, "R0")}},
             "kept": {"kept": {NEIGHBOUR}},
             "held": {"held": ["net934"]}}[part]
    assert faults(physical, {"net934": [beside_y(4)]}, **given) == []


def test_a_neighbour_wire_stays_counted_beside_an_unrelated_commit_net(physical):
    assert faults(physical, {"net934": [beside_y(4)]}, nets={"net935"}) == [RESIZED]


# the 3 um reach

@pytest.mark.parametrize("gap_um, stuck", [(2.86, True), (3.16, False)])
def test_only_the_wires_of_cells_within_3_um_count(physical, gap_um, stuck):
    # a long wire of a cell down the row passes beside pin Y
    cells = CELLS + [("_2700_", 10540 + round(gap_um * 1000), {"A": "net712", "Y": "net713"})]
    wires = {"net713": [beside_y(10)]}
    assert faults(physical, wires, cells=cells) == ([RESIZED] if stuck else [])


# moved cells

def test_a_moved_cell_is_stuck(physical):
    assert faults(physical, {}, moved=54) == [RESIZED]


def test_a_moved_cell_beside_a_wire_is_named_once(physical):
    assert faults(physical, {"net934": [beside_y(4)]}, moved=54) == [RESIZED]


def test_a_resized_cell_outside_the_setup_edits_is_not_checked(physical):
    # the neighbour is resized for hold, and a wire from down the row passes its pin Y
    cells = CELLS + [("_2700_", 11400, {"A": "net712", "Y": "net713"})]
    wires = {"net713": [("M1", (10980, 10100, 10998, 10200))]}
    assert faults(physical, wires, cells=cells, resized={RESIZED, NEIGHBOUR}) == []


# the access rule is left out

def test_an_m2_wire_over_an_m1_pin_at_legal_spacing_passes(physical):
    # over pin A, 50 dbu short of the M2 shape of pin B
    wires = {"net934": [("M2", (9800, 10126, 10150, 10144))]}
    assert faults(physical, wires) == []


# the commit steps

@pytest.fixture
def steps(physical, monkeypatch, tmp_path):
    calls = {"route": []}
    plan = {"displacement": 0}

    def legalize(design, block, touched, bound):
        placements = {name: (*block.findInst(name).getLocation(), "R0") for name in touched.resized}
        return placements, {name: plan["displacement"] for name in touched.resized}

    def route_and_check(design, block, nets, held, reference, settings, directory, folder, label,
                        fill, result, hold_others=False):
        calls["route"].append(hold_others)
        result.files = {"odb": "result.odb"}
        return None

    monkeypatch.setattr(physical, "remove_fill", lambda block, patterns: [])
    monkeypatch.setattr(physical, "legalize", legalize)
    monkeypatch.setattr(physical, "clear_placements", lambda *arguments: None)
    monkeypatch.setattr(physical, "nets_to_reroute", lambda *arguments: ["_1276_", "net803", "net1176"])
    monkeypatch.setattr(physical, "route_and_check", route_and_check)
    monkeypatch.setattr(physical, "extract", lambda *arguments: {})
    monkeypatch.setattr(physical, "tcl", lambda design, command: "0")
    monkeypatch.setattr(physical, "unrouted", lambda block: [])
    monkeypatch.setattr(physical, "read_parasitics", lambda *arguments: None)

    def commit(wires, hold_others=True, exact=True, cells=CELLS, aliases=None):
        name = cells[0][0]
        touched = physical.Touched(resized={name}, exact={name} if exact else set(),
                                   aliases=dict(aliases or {}))
        result = physical.CommitResult()
        physical.commit_steps(None, Block(cells, wires), touched, physical.Settings(), str(tmp_path),
                              {}, "2", [], result, [], hold_others)
        return result
    return calls, plan, commit


def test_a_drift_commit_with_a_stuck_cell_fails_placement_before_routing(physical, steps):
    calls, plan, commit = steps
    with pytest.raises(physical.PlacementError) as failure:
        commit({"net934": [beside_y(4)]})
    assert failure.value.instances == [RESIZED]
    assert calls["route"] == []


def test_a_drift_commit_whose_legalizer_moves_the_cell_fails_placement(physical, steps):
    calls, plan, commit = steps
    plan["displacement"] = 54
    with pytest.raises(physical.PlacementError) as failure:
        commit({})
    assert failure.value.instances == [RESIZED]
    assert calls["route"] == []


def test_a_stuck_cell_is_named_as_its_edit_gave_it(physical, steps):
    calls, plan, commit = steps
    stored = "u_core.sum_q_reg\\[3\\]"
    cells = [(stored,) + CELLS[0][1:]] + CELLS[1:]
    with pytest.raises(physical.PlacementError) as failure:
        commit({"net934": [beside_y(4)]}, cells=cells, aliases={stored: "u_core.sum_q_reg[3]"})
    assert failure.value.instances == [stored, "u_core.sum_q_reg[3]"]


def test_a_clear_drift_commit_routes_with_every_other_wire_held(physical, steps):
    calls, plan, commit = steps
    result = commit({"net934": [beside_y(SPACING["M1"])]})
    assert calls["route"] == [True] and result.route_mode == "held"


@pytest.mark.parametrize("hold_others, exact", [(False, True), (True, False)])
def test_the_check_runs_only_for_a_drift_commit_with_setup_resizes(physical, steps, hold_others,
                                                                   exact):
    calls, plan, commit = steps
    plan["displacement"] = 54
    commit({"net934": [beside_y(4)]}, hold_others=hold_others, exact=exact)
    assert calls["route"] == [hold_others]


# the cells the run hands over

def member(move, instance, purpose):
    return Candidate(move=move, instance=instance, purpose=purpose)


def pair(*members):
    return Candidate(move="pair", instance=members[-1].instance, purpose="setup", members=members)


EDITS = [
    member("resize", "_0457_", "setup"),
    pair(member("resize", "_0782_", "setup"), member("resize", "_0790_", "setup")),
    pair(member("vt_swap", "_0801_", "setup"), member("resize", "_0802_", "setup")),
    member("vt_swap", "_1104_", "setup"),
    member("resize", "_1100_", "hold"),
    member("resize", "_1101_", "hold:shift"),
    member("resize", "_1102_", "slew"),
    member("resize", "_1103_", "recover"),
    Candidate(move="insert", net="net934", purpose="setup", location=(11.2, 10.0)),
]


def handed_over(physical, monkeypatch, candidates, hold_others, aliases=None):
    seen = []
    monkeypatch.setattr(physical, "touched_by",
                        lambda block, edits: physical.Touched(aliases=dict(aliases or {})))

    def commit(design, touched, settings, directory, reference=None, label="1", hold_others=False):
        seen.append(touched)
        return physical.CommitResult()
    monkeypatch.setattr(physical, "commit", commit)
    session = types.SimpleNamespace(block=types.SimpleNamespace(getInsts=lambda: []), design=None,
                                    reload_parasitics=lambda spef: None)
    stage = run.Physical.__new__(run.Physical)
    stage.module, stage.session = physical, session
    stage.settings, stage.reference = physical.Settings(), {}
    edits = [Edit(index, 2, candidate, new_instance="eco_buf_1" if candidate.move == "insert" else "")
             for index, candidate in enumerate(candidates)]
    stage.commit(edits, "design", 2, hold_others=hold_others)
    return seen[0].exact


def test_a_drift_commit_hands_over_the_cells_of_its_setup_resizes(physical, monkeypatch):
    assert handed_over(physical, monkeypatch, EDITS, True) == {"_0457_", "_0782_", "_0790_", "_0802_"}


def test_an_ordinary_commit_hands_over_no_cell(physical, monkeypatch):
    assert handed_over(physical, monkeypatch, EDITS, False) == set()


def test_a_handed_over_cell_is_named_as_the_database_stores_it(physical, monkeypatch):
    aliases = {"u_core.sum_q_reg\\[3\\]": "u_core.sum_q_reg[3]"}
    candidates = [member("resize", "u_core.sum_q_reg[3]", "setup")]
    assert handed_over(physical, monkeypatch, candidates, True, aliases) == {"u_core.sum_q_reg\\[3\\]"}
