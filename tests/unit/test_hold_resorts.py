import importlib.util
import json
from pathlib import Path

from delphinium_eco import ledger
from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.hold import hold_candidates
from delphinium_eco.model import Edit
from delphinium_eco.report import plain
from delphinium_eco.resorts import Resorts, blocking_points, room_candidates
from delphinium_eco.run import Clock
from delphinium_eco.sitemap import Neighbours, Row, SiteMap
from small_design import PS, SmallDesign, buffer, library, loaded, nand2, register, scenes, timing_graph

SCENES = scenes()
SLOW = "func/slow"
FAST = "func/fast"

# ff2/D is fed by u1, whose A input comes early from ff1 and whose B input late from s1 through g1
INSTANCES = {"ff1": ("DFF_R", (0, 0)), "s1": ("DFF_R", (0, 5)), "g1": ("BUFx1_R", (3, 5)),
             "u1": ("NAND2x1_R", (5, 0)), "ff2": ("DFF_R", (10, 0))}
NETS = {"n0": ("ff1/QN", ["u1/A"]), "n1": ("s1/QN", ["g1/A"]), "n2": ("g1/Y", ["u1/B"]),
        "n3": ("u1/Y", ["ff2/D"])}
ARCS = [("ff1/QN", "u1/A"), ("s1/QN", "g1/A"), ("g1/A", "g1/Y"), ("g1/Y", "u1/B"),
        ("u1/A", "u1/Y"), ("u1/B", "u1/Y"), ("u1/Y", "ff2/D")]
EARLY = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]
LATE = ["s1/QN", "g1/A", "g1/Y", "u1/B"]


def libraries(faster=True, larger=False):
    cells = [buffer("BUFx1_R", 1.0, loaded(30)), buffer("DLY16_R", 1.5, loaded(16)),
             buffer("DLY32_R", 2.0, loaded(32)), nand2("NAND2x1_R", 1.0, loaded(10), loaded(10)),
             register("DFF_R", 4.0, loaded(30))]
    if faster:
        cells.append(buffer("BUFx1_L", 1.0, loaded(6)))
    if larger:
        cells.append(buffer("BUFx2_R", 1.2, loaded(6)))
    return {"slow": library(cells), "fast": library(cells)}


def policy():
    return Policy(delay_cells=("DLY*",), buffers=("BUF*",), vt_groups=(("_R", "_L"),), setup_margin=3 * PS,
                  hold_margin=5 * PS, site_radius=20.0)


def design_of(faster=True, larger=False):
    design = SmallDesign(libraries(faster, larger))
    for name, (master, at) in INSTANCES.items():
        design.add(name, master, at)
    for net, (driver, loads) in NETS.items():
        design.connect(net, driver, loads)
    # the worst path through any two points is the 20 ps path, so no split fits either
    design.through = 20 * PS
    design.master_width = lambda master: 0.108
    design.instance_pins = lambda instance: [pin for pin in design.pin_nets if pin.startswith(instance + "/")]
    return design


def graph_with_room(room_ps):
    setup = {pin: [room_ps, 100] for pin in EARLY}
    setup.update({pin: [room_ps, 100] for pin in LATE})
    hold = {pin: [20, -25] for pin in EARLY}
    hold.update({pin: [60, 60] for pin in LATE})
    return timing_graph(SCENES, ARCS, setup=setup, hold=hold, endpoints=["ff2/D"])


class Session:
    """The session as the hand-back sees it: snapshots, and pins of an instance."""

    def __init__(self, design, graphs):
        self.design = design
        self.graphs = list(graphs)
        self.limits = []

    def snapshot(self, setup_limit=None, hold_limit=None):
        self.limits.append(setup_limit)
        return self.graphs[0]

    def instance_pins(self, instance):
        return self.design.instance_pins(instance)


class Engine:
    def __init__(self, predictor):
        self.predictor = predictor
        self.ledger = ledger
        self.setup_margin = predictor.policy.setup_margin
        self.hold_margin = predictor.policy.hold_margin
        self.floors = None
        self.errors = None
        self.room = None
        self.batch_room = None

    def batch(self, candidates, graph, limit=None):
        return list(candidates[:1])


class Repair:
    """A repair whose applied batches make the session time the faster graph."""

    def __init__(self, session, engine, faster_graph):
        self.session = session
        self.engine = engine
        self.clock = Clock()
        self.rejected = set()
        self.undone = {}
        self.edits = []
        self.next_index = 1
        self.faster_graph = faster_graph
        self.batches = []

    def apply_batch(self, batch, number):
        self.batches.append(batch)
        kept = [Edit(index=self.next_index + offset, commit=number, candidate=candidate)
                for offset, candidate in enumerate(batch)]
        self.next_index += len(batch)
        self.session.graphs = [self.faster_graph]
        return kept


def blocked_hold(design):
    predictor = Predictor(design, design.libraries, policy())
    candidates, violations = hold_candidates(graph_with_room(20), predictor)
    return predictor, candidates, violations


def test_the_case_lacks_room_at_every_point_and_split():
    _, candidates, violations = blocked_hold(design_of())
    assert candidates == []
    assert [violation.reason for violation in violations] == ["no_setup_room"]


def test_each_point_shows_the_slow_delay_that_overruns_its_room():
    predictor, _, violations = blocked_hold(design_of())
    margin = predictor.policy.setup_margin / PS
    points = violations[0].proof["points"]
    assert points
    for point in points:
        assert point["failure"] == "setup_room"
        # the 16 ps cell falls short of the 30 ps need, so a 32 ps cell is the least delay that covers it
        assert 16 < point["slow_delay_ps"] and point["slow_delay_ps"] + margin > point["setup_room_ps"]


def signoff_proofs(margin_ps):
    spec = importlib.util.spec_from_file_location("judge", Path(__file__).resolve().parents[2] / "signoff" / "judge.py")
    judge = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(judge)
    return judge.Proofs(Path("no_netlist.v"), margin_ps)


def as_reported(violation):
    return {"kind": violation.kind, "object": violation.object, "reason": violation.reason,
            "proof": json.loads(json.dumps(plain(violation.proof)))}


def test_sign_off_takes_the_proofs_that_the_hold_search_writes():
    design = design_of(faster=False)
    predictor, _, violations = blocked_hold(design)
    repair = Repair(Session(design, [graph_with_room(20)]), Engine(predictor), graph_with_room(40))
    Resorts(repair, 1, False).after_hold(violations, set(), [])
    _, sited, _, _ = shifted_search(lambda name: False)
    proofs = signoff_proofs(predictor.policy.setup_margin / PS)
    assert [violation.reason for violation in violations + sited] == ["no_setup_room", "no_site"]
    assert [proofs.refusal(as_reported(violation)) for violation in violations + sited] == [None, None]


def test_the_setup_pass_frees_room_and_the_hold_fix_then_passes():
    design = design_of()
    predictor, _, violations = blocked_hold(design)
    targets, offered = blocking_points(graph_with_room(20), predictor, violations)
    # a 32 ps cell and the 3 ps margin need 35 ps where 20 ps is left
    assert set(offered["ff2/D"][0]) >= {"pin", "setup_room_ps", "slow_delay_ps", "lacking_ps"}
    assert all(value[SLOW] > 12 * PS for value in targets.values())

    found = room_candidates(graph_with_room(20), targets, predictor)
    assert found and found[0].move == "vt_swap" and found[0].instance == "g1"
    assert found[0].purpose == "setup:room"
    gained = found[0].setup_delta[SLOW]["g1/Y"]
    assert gained > max(value[SLOW] for value in targets.values())

    # the swap is applied, and the timer then reads the room that it gained
    faster = graph_with_room(20 + gained / PS)
    session = Session(design, [graph_with_room(20)])
    repair = Repair(session, Engine(predictor), faster)
    resorts = Resorts(repair, 1, False)
    applied = []
    assert resorts.after_hold(violations, set(), applied) is True
    assert [edit.candidate.instance for edit in applied] == ["g1"]
    assert resorts.offer["setup_edits"] == 1
    # the second snapshot reaches the endpoints of the paths through the points
    assert session.limits[1] is not None and session.limits[1] > 20 * PS

    predictor.forget()
    candidates, again = hold_candidates(session.snapshot(), predictor)
    assert again == []
    assert len(candidates) == 1 and candidates[0].move == "insert"
    assert resorts.after_hold(again, set(), applied) is False


def test_no_setup_room_stands_with_its_proof_when_the_setup_pass_finds_nothing():
    design = design_of(faster=False)
    predictor, _, violations = blocked_hold(design)
    session = Session(design, [graph_with_room(20)])
    repair = Repair(session, Engine(predictor), graph_with_room(40))
    resorts = Resorts(repair, 1, False)
    assert resorts.after_hold(violations, set(), []) is False
    assert repair.batches == []
    violation = violations[0]
    assert violation.reason == "no_setup_room"
    offer = violation.proof["offered_to_setup"]
    assert offer["setup_edits"] == 0
    assert [point["pin"] for point in offer["points"]]
    assert all(point["lacking_ps"] > 0 for point in offer["points"])
    assert violation.proof["points"]


def test_the_last_commit_offers_the_setup_pass_vt_swaps_only():
    # a larger buffer would make the room, but a resize needs a reroute that the last commit does not make
    design = design_of(faster=False, larger=True)
    predictor, _, violations = blocked_hold(design)
    offers = {}
    for last in (False, True):
        repair = Repair(Session(design, [graph_with_room(20)]), Engine(predictor), graph_with_room(40))
        resorts = Resorts(repair, 2, last)
        offers[last] = (resorts.after_hold(violations, set(), []), resorts.offer, repair.batches)
    assert offers[False][0] is True
    assert [candidate.move for candidate in offers[False][2][0]] == ["resize"]
    assert offers[True][0] is False
    assert offers[True][1]["candidates"] == 0 and offers[True][2] == []
    assert violations[0].reason == "no_setup_room"
    assert violations[0].proof["offered_to_setup"]["setup_edits"] == 0


def test_a_no_setup_room_that_was_never_offered_excuses_nothing():
    design = design_of()
    predictor, _, violations = blocked_hold(design)
    session = Session(design, [graph_with_room(20)])
    repair = Repair(session, Engine(predictor), graph_with_room(21))
    resorts = Resorts(repair, 1, False)
    assert resorts.after_hold(violations, set(), []) is True

    # after the one offer of the pass, a violation on another endpoint is not offered again
    _, _, later = blocked_hold(design)
    later[0].object = "ff9/D"
    assert resorts.after_hold(later, set(), []) is False
    assert later[0].reason == "no_candidate"


# neighbours

# one row of 400 sites of 54 by 270 database units, 1000 to the micrometre
WIDTH = 54
HEIGHT = 270
ROWS = [Row("ROW_0", 0, 0, WIDTH, HEIGHT, 400)]
HOLD_INSTANCES = {"ff1": ("DFF_R", (0, 0)), "u1": ("BUFx1_R", (5, 0)), "ff2": ("DFF_R", (10, 0))}
HOLD_NETS = {"n0": ("ff1/QN", ["u1/A"]), "n1": ("u1/Y", ["ff2/D"])}
HOLD_ARCS = [("ff1/QN", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "ff2/D")]
HOLD_PINS = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]


def packed_row(train=False):
    """Cells of two sites over the whole row, with single free sites at 88, 91 and 94 (96 for a train)."""
    if train:
        starts = list(range(0, 88, 2)) + [89, 92, 94] + list(range(97, 398, 2))
    else:
        starts = list(range(0, 88, 2)) + [89, 92] + list(range(95, 398, 2))
    return {f"c{number}": (start * WIDTH, 0, 2 * WIDTH) for number, start in enumerate(starts)}


def shifted_search(movable, bound_um=5.0, fixed=(), train=False):
    design = SmallDesign(libraries())
    for name, (master, at) in HOLD_INSTANCES.items():
        design.add(name, master, at)
    for net, (driver, loads) in HOLD_NETS.items():
        design.connect(net, driver, loads)
    design.master_width = lambda master: 2 * WIDTH / 1000
    design.sites = []
    cells = packed_row(train)
    boxes = [(x, y, x + width, y + HEIGHT) for x, y, width in cells.values()]
    site_map = SiteMap.build(ROWS, cells=boxes, dbu=1000)
    unlocked = {name: place for name, place in cells.items() if movable(name) and name not in fixed}
    neighbours = Neighbours(site_map, unlocked, int(bound_um * 1000), nets={name: {f"net_{name}"} for name in cells})
    predictor = Predictor(design, design.libraries, policy())
    predictor.neighbours = neighbours
    graph = timing_graph(SCENES, HOLD_ARCS, setup={pin: [200, 200] for pin in HOLD_PINS},
                         hold={pin: [20, -25] for pin in HOLD_PINS}, endpoints=["ff2/D"])
    candidates, violations = hold_candidates(graph, predictor)
    return candidates, violations, site_map, cells


def test_a_shifted_neighbour_gives_a_site():
    candidates, violations, site_map, cells = shifted_search(lambda name: True)
    assert violations == []
    assert len(candidates) == 1
    shifts = candidates[0].shifts
    assert 1 <= len(shifts) <= 3
    for shift in shifts:
        assert abs(shift.to - shift.index) * WIDTH <= 5000
        assert f"net_{shift.name}" in candidates[0].nets

    # the gap that the moves open is exactly where the cell goes, and nothing overlaps
    taken = [0] * 400
    moved = {shift.name: shift.to for shift in shifts}
    for name, (x, _, width) in cells.items():
        first = moved.get(name, x // WIDTH)
        for index in range(first, first + width // WIDTH):
            taken[index] += 1
    start = round(candidates[0].location[0] * 1000) // WIDTH
    for index in range(start, start + 2):
        taken[index] += 1
    assert max(taken) == 1


def test_no_site_stands_when_no_neighbour_can_move():
    candidates, violations, _, _ = shifted_search(lambda name: False)
    assert candidates == []
    assert [violation.reason for violation in violations] == ["no_site"]
    for point in violations[0].proof["points"]:
        if point["failure"] in ("no_site", "no_site_or_room"):
            # every window of two sites meets a cell that may not move
            narrowest = point["shift"]["by_width"][2]
            assert narrowest["rows"] == 1
            assert narrowest["windows"] == 0 and narrowest["fixed_in_window"] > 0


def test_no_neighbour_moves_past_the_displacement_bound():
    candidates, violations, _, _ = shifted_search(lambda name: True, bound_um=0.04)
    assert candidates == []
    assert [violation.reason for violation in violations] == ["no_site"]
    narrowest = [point["shift"]["by_width"][2] for point in violations[0].proof["points"] if "shift" in point]
    assert narrowest and all(record.get("bound", 0) > 0 for record in narrowest)


def test_no_site_without_a_neighbour_search_excuses_nothing():
    design = SmallDesign(libraries())
    for name, (master, at) in HOLD_INSTANCES.items():
        design.add(name, master, at)
    for net, (driver, loads) in HOLD_NETS.items():
        design.connect(net, driver, loads)
    design.sites = []
    predictor = Predictor(design, design.libraries, policy())
    graph = timing_graph(SCENES, HOLD_ARCS, setup={pin: [200, 200] for pin in HOLD_PINS},
                         hold={pin: [20, -25] for pin in HOLD_PINS}, endpoints=["ff2/D"])
    _, violations = hold_candidates(graph, predictor)
    assert [violation.reason for violation in violations] == ["no_candidate"]
    assert violations[0].proof["neighbours_not_tried"]


# moving the planned cells

class Box:
    def __init__(self, x, y, width):
        self.box = (x, y, x + width, y + HEIGHT)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


class Master:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name


class Instance:
    def __init__(self, x, y, width, master="INVx1_R"):
        self.x, self.y, self.width = x, y, width
        self.master = Master(master)

    def getLocation(self):
        return (self.x, self.y)

    def setLocation(self, x, y):
        self.x, self.y = x, y

    def getBBox(self):
        return Box(self.x, self.y, self.width)

    def getMaster(self):
        return self.master

    def getOrient(self):
        return "R0"


class PlacedSession:
    def __init__(self, site_map, instances):
        self.site_map = site_map
        self.instances = instances
        self.undone = []

    def sites(self):
        return self.site_map

    def undo(self, edit):
        self.undone.append(edit)

    def update(self):
        self.updated = True


class Ledger:
    def __init__(self):
        self.refunds = []

    def refund(self, candidate):
        self.refunds.append(candidate)


def placed_repair(candidates, cells, site_map):
    instances = {name: Instance(x, y, width) for name, (x, y, width) in cells.items()}
    x, y = (round(value * 1000) for value in candidates[0].location[:2])
    instances["eco_buf_1"] = Instance(x, y, 2 * WIDTH, "DLY32_R")
    site_map.take_box(instances["eco_buf_1"].getBBox().box)
    repair = Repair(PlacedSession(site_map, instances), Ledger(), None)
    edit = Edit(index=1, commit=1, candidate=candidates[0], new_instance="eco_buf_1", new_net="eco_net_1")
    repair.edits.append(edit)
    repair.next_index = 2
    resorts = Resorts(repair, 1, False)
    resorts.neighbours.built = Neighbours(site_map, cells, 5000, nets={name: {f"net_{name}"} for name in cells})
    return repair, resorts, edit, instances


def test_each_moved_neighbour_becomes_an_edit_that_keeps_its_master_at_its_new_place():
    candidates, _, site_map, cells = shifted_search(lambda name: True)
    repair, resorts, edit, instances = placed_repair(candidates, cells, site_map)
    kept = resorts.shifted([edit])
    shifts = candidates[0].shifts
    assert kept[0] is edit and len(kept) == 1 + len(shifts)
    for move, shift in zip(kept[1:], shifts):
        candidate = move.candidate
        assert (candidate.move, candidate.instance) == ("resize", shift.name)
        assert candidate.master_from == candidate.master_to
        assert candidate.location == (shift.to * WIDTH, 0, "R0")
        assert instances[shift.name].getLocation() == (shift.to * WIDTH, 0)
        assert candidate.nets == {f"net_{shift.name}"}
    assert [move.index for move in kept[1:]] == list(range(2, 2 + len(shifts)))
    assert repair.edits == kept
    assert max(max(used) for used in site_map.used) == 1


def test_cells_pushed_in_a_train_all_move():
    candidates, _, site_map, cells = shifted_search(lambda name: True, train=True)
    shifts = candidates[0].shifts
    assert len(shifts) == 2 and len({shift.to - shift.index for shift in shifts}) == 1
    repair, resorts, edit, instances = placed_repair(candidates, cells, site_map)
    kept = resorts.shifted([edit])
    assert len(kept) == 3
    assert [instances[shift.name].getLocation()[0] for shift in shifts] == [shift.to * WIDTH for shift in shifts]
    assert max(max(used) for used in site_map.used) == 1


def test_an_insertion_whose_gap_has_closed_is_undone_and_nothing_moves():
    candidates, _, site_map, cells = shifted_search(lambda name: True)
    repair, resorts, edit, instances = placed_repair(candidates, cells, site_map)
    shift = candidates[0].shifts[0]
    # another cell took the place that the neighbour was to move to
    site_map.occupy(0, shift.to if shift.to < shift.index else shift.to + shift.width - 1, 1)
    before = {name: instance.getLocation() for name, instance in instances.items()}
    assert resorts.shifted([edit]) == []
    assert repair.session.undone == [edit] and repair.session.updated
    assert repair.edits == []
    assert {name: instance.getLocation() for name, instance in instances.items()} == before
