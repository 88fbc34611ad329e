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
