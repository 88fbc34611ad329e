import types

import pytest

from delphinium_eco import run, worth
from delphinium_eco import setup as setup_search
from delphinium_eco.worth import arc_worth
from small_design import PS, arc_index, near, scenes, timing_graph

MARGIN = 6.9 * PS
ARCS = (("src/Q", "g/A"), ("g/A", "g/Y"), ("g/Y", "e/D"))


def chain(slack, scene_list=None):
    # one path, so every arc carries the whole of the endpoint's seed
    scene_list = scene_list or scenes(corners=(("slow", "slow"),))
    setup = {pin: [slack] * len(scene_list) for pair in ARCS for pin in pair}
    return timing_graph(scene_list, list(ARCS), setup=setup, endpoints=["e/D"])


def arc_values(graph, table):
    return [table[arc_index(graph, source, sink)] for source, sink in ARCS]


# worth below the margin

def test_an_endpoint_passing_inside_the_margin_is_worth_its_lack_of_the_margin():
    graph = chain(3)
    result = arc_worth(graph, guard=MARGIN)
    assert arc_values(graph, result.arc) == [near(3.9 * PS)] * 3
    assert arc_values(graph, result.count) == [near(1.0)] * 3


def test_an_endpoint_beyond_the_margin_is_worth_nothing():
    graph = chain(8)
    result = arc_worth(graph, guard=MARGIN)
    assert arc_values(graph, result.arc) == [0.0] * 3
    assert arc_values(graph, result.count) == [0.0] * 3


def test_a_failing_endpoint_is_worth_its_slack_below_the_margin():
    graph = chain(-10)
    result = arc_worth(graph, guard=MARGIN)
    assert arc_values(graph, result.arc) == [near(16.9 * PS)] * 3


@pytest.mark.parametrize("slack, expected", [(3, 0.0), (-10, 10.0)])
def test_without_a_margin_only_failing_endpoints_count_from_zero(slack, expected):
    graph = chain(slack)
    for result in (arc_worth(graph), arc_worth(graph, guard=0.0)):
        assert arc_values(graph, result.arc) == [near(expected * PS)] * 3


def test_the_margin_leaves_fast_scenes_and_untimed_endpoints_out():
    graph = chain(3, scenes())
    result = arc_worth(graph, guard=MARGIN)
    assert result.scenes == ["func/slow"]
    assert arc_values(graph, result.arc) == [near(3.9 * PS)] * 3

    untimed = chain(3)
    untimed.setup_slack[:] = float("inf")
    assert arc_values(untimed, arc_worth(untimed, guard=MARGIN).arc) == [0.0] * 3


# the engine's setup pass

class Recorder:
    def __init__(self):
        self.calls = []

    def arc_worth(self, graph, tau=worth.DEFAULT_TAU, roles=("slow",), sweep=None, guard=0.0):
        self.calls.append(guard)
        return "worth"


def setup_engine(monkeypatch, drift, worth_module):
    engine = object.__new__(run.Engine)
    engine.predictor = types.SimpleNamespace(forget=lambda: None)
    engine.ledger = types.SimpleNamespace(RoomLedger=lambda *arguments: "room")
    engine.session = types.SimpleNamespace()
    engine.worth = worth_module
    engine.setup_margin = MARGIN
    engine.hold_margin = 5 * PS
    engine.floors = None
    engine.errors = None
    engine.drift = drift

    handed = []

    def setup_candidates(graph, worth, predictor, room=None, slack_of=None, pair_counts=None):
        handed.append(worth)
        return []
    monkeypatch.setattr(setup_search, "setup_candidates", setup_candidates)
    return engine, handed


@pytest.mark.parametrize("drift, guard", [(False, MARGIN), (True, 0.0)])
def test_the_setup_pass_counts_from_the_margin_only_in_a_rerouting_commit(monkeypatch, drift, guard):
    recorder = Recorder()
    engine, handed = setup_engine(monkeypatch, drift, recorder)
    assert engine.candidates("setup", chain(3), None) == ([], [])
    assert recorder.calls == [guard]
    assert handed == ["worth"]


@pytest.mark.parametrize("drift, expected", [(False, 3.9), (True, 0.0)])
def test_the_setup_search_sees_the_endpoint_inside_the_margin_only_in_a_rerouting_commit(
        monkeypatch, drift, expected):
    engine, handed = setup_engine(monkeypatch, drift, worth)
    graph = chain(3)
    engine.candidates("setup", graph, None)
    assert arc_values(graph, handed[0].arc) == [near(expected * PS)] * 3


import numpy as np

from delphinium_eco.estimate import Predictor
from delphinium_eco.joint import PairSearch
from delphinium_eco.ledger import RoomLedger
from delphinium_eco.model import Candidate
from delphinium_eco.setup import SetupSearch, setup_candidates
from small_design import SmallDesign, buffer, library, loaded
from test_setup import libraries, policy

BOTH = scenes()
SLOW = scenes(corners=(("slow", "slow"),))
GATE = ("u1/A", "u1/Y")


# moves that cost area

def gate_case(slacks, guard=MARGIN):
    # u1 drives one capture register per slack, and INVx1_L and INVx2_R are each 10 ps faster than INVx1_R
    design = SmallDesign(libraries())
    design.add("ff1", "DFF_R", (0, 0))
    design.add("u1", "INVx1_R", (5, 0))
    captures = []
    for number, slack in enumerate(slacks):
        design.add(f"c{number}", "DFF_R", (10, 2 * number))
        captures.append(f"c{number}/D")
    design.connect("n0", "ff1/QN", ["u1/A"])
    design.connect("n1", "u1/Y", captures)

    arcs = [("ff1/QN", "u1/A"), GATE] + [("u1/Y", pin) for pin in captures]
    setup = {pin: [min(slacks), 50] for pin in ("ff1/QN", "u1/A", "u1/Y")}
    setup.update({pin: [slack, 50] for pin, slack in zip(captures, slacks)})
    graph = timing_graph(BOTH, arcs, setup=setup, hold={pin: [40, 100] for pin in setup}, endpoints=captures)
    predictor = Predictor(design, design.libraries, policy())
    room = RoomLedger(graph, 5 * PS, 5 * PS)
    return graph, predictor, room, arc_worth(graph, guard=guard)


def upsize(graph, predictor):
    return predictor.master_change("u1", "INVx2_R", graph.scenes, related="A", purpose="setup", move="resize")[0]


def moves(found):
    return {(candidate.move, candidate.master_to): candidate.worth for candidate in found}


def test_a_vt_swap_pads_an_endpoint_that_passes_inside_the_margin():
    graph, predictor, room, guarded = gate_case([3])
    found = moves(setup_candidates(graph, guarded, predictor, room))
    assert found[("vt_swap", "INVx1_L")] == near(3.9 * PS)


def test_an_upsize_gains_nothing_on_an_arc_that_only_passing_endpoints_use():
    graph, predictor, room, guarded = gate_case([3])
    search = SetupSearch(graph, guarded, predictor, room)
    candidate = upsize(graph, predictor)
    assert candidate.area_delta > 0.0
    assert candidate.setup_delta["func/slow"]["u1/Y"] == near(10 * PS, rel=0.01)
    assert search.gain(candidate, arc_index(graph, *GATE), "u1/Y") == 0.0
    found = moves(setup_candidates(graph, guarded, predictor, room))
    assert ("resize", "INVx2_R") not in found


@pytest.mark.parametrize("drift, expected", [(False, [("vt_swap", "INVx1_L")]), (True, [])])
def test_a_drift_commit_pads_no_endpoint_that_passes(monkeypatch, drift, expected):
    graph, predictor, room, _ = gate_case([3])
    engine, handed = setup_engine(monkeypatch, drift, worth)
    engine.candidates("setup", graph, None)
    assert list(moves(setup_candidates(graph, handed[0], predictor, room))) == expected


def test_an_upsize_on_a_shared_arc_counts_only_the_failing_endpoint_from_zero():
    # c0 fails by 2 ps and c1 passes by 3 ps, so the arc carries 12.8 ps inside the margin and 2 ps below zero
    graph, predictor, room, guarded = gate_case([-2, 3])
    arc = arc_index(graph, *GATE)
    assert guarded.arc[arc] == near(12.8 * PS)
    search = SetupSearch(graph, guarded, predictor, room)
    assert search.gain(upsize(graph, predictor), arc, "u1/Y") == near(2 * PS)

    found = moves(setup_candidates(graph, guarded, predictor, room))
    assert found[("resize", "INVx2_R")] == near(2 * PS)
    assert found[("vt_swap", "INVx1_L")] == near(12.8 * PS)


@pytest.mark.parametrize("move, area, expected", [
    ("vt_swap", 0.0, 3.9), ("pin_swap", 0.0, 3.9), ("resize", -1.0, 3.9),
    ("resize", 1.0, 0.0), ("insert", 0.5, 0.0), ("clone", 1.0, 0.0)])
def test_only_moves_that_cost_no_area_are_judged_inside_the_margin(move, area, expected):
    graph, predictor, room, guarded = gate_case([3])
    search = SetupSearch(graph, guarded, predictor, room)
    candidate = Candidate(move=move, instance="u1", area_delta=area,
                          setup_delta={"func/slow": {"u1/Y": 10 * PS, "c0/D": 10 * PS}})
    assert search.gain(candidate, arc_index(graph, *GATE), "u1/Y") == near(expected * PS)


# the worth from zero

def mixed_graph():
    # two modes, with endpoints failing, passing inside the margin and passing beyond it
    scene_list = scenes(modes=("func", "alt"))
    arcs = [("src/Q", "g/A"), ("g/A", "g/Y"), ("g/Y", "e0/D"), ("g/Y", "e1/D"), ("g/Y", "e2/D"),
            ("lone/Q", "w/A"), ("w/A", "w/Y"), ("w/Y", "e3/D")]
    # func/slow, func/fast, alt/slow, alt/fast
    setup = {"e0/D": [-4, 20, 2, 20], "e1/D": [3, 20, -8, 20], "e2/D": [12, 20, 5, 20],
             "e3/D": [4, -30, 1, 9]}
    for pin in ("src/Q", "g/A", "g/Y"):
        setup[pin] = [-4, 20, -8, 20]
    for pin in ("lone/Q", "w/A", "w/Y"):
        setup[pin] = setup["e3/D"]
    return timing_graph(scene_list, arcs, setup=setup, endpoints=["e0/D", "e1/D", "e2/D", "e3/D"])


def test_there_is_no_worth_from_zero_without_a_guard():
    graph = mixed_graph()
    assert arc_worth(graph).unguarded is None
    assert arc_worth(graph, guard=0.0).unguarded is None


def test_the_worth_from_zero_equals_the_unguarded_worth():
    graph = mixed_graph()
    guarded = arc_worth(graph, guard=MARGIN)
    plain = arc_worth(graph)
    unguarded = guarded.unguarded
    assert unguarded is not None
    assert not np.allclose(guarded.arc, plain.arc, rtol=0.0, atol=0.0)
    for name in ("arc", "pin", "count"):
        np.testing.assert_array_equal(getattr(unguarded, name), getattr(plain, name))
    assert unguarded.scenes == plain.scenes == ["func/slow", "alt/slow"]
    for table in ("per_scene", "per_scene_count", "pin_count"):
        assert getattr(unguarded, table).keys() == getattr(plain, table).keys()
        for scene, values in getattr(plain, table).items():
            np.testing.assert_array_equal(getattr(unguarded, table)[scene], values)
    assert unguarded.arc[arc_index(graph, "g/A", "g/Y")] == near(12 * PS)
    assert unguarded.arc[arc_index(graph, "w/A", "w/Y")] == 0.0


# pairs

def buffer_libraries():
    # one size and one flavour, so no single move is found at any cell
    cell = [buffer("BUFx1_R", 1.0, loaded(10))]
    return {"slow": library(cell), "fast": library(cell)}


def pair_case(chains):
    """One chain of buffers p -> d -> x per entry, x driving one output port per slack."""
    design = SmallDesign(buffer_libraries())
    arcs = []
    setup = {}
    endpoints = []
    for name, slacks in chains.items():
        first, driver, load = f"p{name}", f"d{name}", f"x{name}"
        for number, instance in enumerate((first, driver, load)):
            design.add(instance, "BUFx1_R", (5 * number, 0))
        outputs = [f"out{name}{number}" for number in range(len(slacks))]
        design.connect(f"in{name}", f"in{name}", [f"{first}/A"])
        design.connect(f"n{first}", f"{first}/Y", [f"{driver}/A"])
        design.connect(f"n{driver}", f"{driver}/Y", [f"{load}/A"])
        design.connect(f"n{load}", f"{load}/Y", outputs)
        path = [f"in{name}", f"{first}/A", f"{first}/Y", f"{driver}/A", f"{driver}/Y", f"{load}/A", f"{load}/Y"]
        arcs += list(zip(path, path[1:])) + [(path[-1], pin) for pin in outputs]
        setup.update({pin: [min(slacks)] for pin in path})
        setup.update({pin: [slack] for pin, slack in zip(outputs, slacks)})
        endpoints += outputs
    graph = timing_graph(SLOW, arcs, setup=setup, hold={pin: [100] for pin in setup}, endpoints=endpoints)
    predictor = Predictor(design, design.libraries, policy())
    search = SetupSearch(graph, arc_worth(graph, guard=MARGIN), predictor, RoomLedger(graph, 5 * PS, 5 * PS))
    return search, search.candidates()


def test_no_pair_is_searched_where_only_passing_endpoints_give_worth():
    search, found = pair_case({"A": [3]})
    assert found == []
    assert PairSearch(search).arcs(found) == []

    search, found = pair_case({"A": [-2]})
    assert sorted(load for _, _, load in PairSearch(search).arcs(found)) == ["dA", "xA"]


def test_the_pair_search_takes_the_arc_heaviest_from_zero_first():
    # A fails by 1 ps behind four endpoints padded inside the margin (23.5 ps there), B fails alone by 10 ps (16.9 ps)
    search, found = pair_case({"A": [-1, 3, 3, 3, 3], "B": [-10]})
    graph = search.graph
    assert search.worth.arc[arc_index(graph, "xA/A", "xA/Y")] == near(23.5 * PS)
    assert search.worth.arc[arc_index(graph, "xB/A", "xB/Y")] == near(16.9 * PS)
    chosen = PairSearch(search, arcs=1).arcs(found)
    assert [(driver, load) for _, driver, load in chosen] in ([("pB", "dB")], [("dB", "xB")])
