import math

from delphinium_eco.worth import arc_worth
from small_design import PS, arc_index, near, scenes, timing_graph

SLOW = scenes(corners=(("slow", "slow"),))
INF = math.inf


def mux_graph(with_false_path=False):
    # a two-cycle multiply and a one-cycle bypass meet at a mux in front of ff/D
    arcs = [("mul/A", "mul/Y"), ("mul/Y", "mux/A"), ("mux/A", "mux/Y"),
            ("byp/A", "byp/Y"), ("byp/Y", "mux/B"), ("mux/B", "mux/Y"),
            ("mux/Y", "ff/D")]
    # slacks as timed under the exceptions, where the multicycle path arrives last but has room
    setup = {"mul/A": [55], "mul/Y": [55], "mux/A": [55],
             "byp/A": [-25], "byp/Y": [-25], "mux/B": [-25],
             "mux/Y": [-25], "ff/D": [-25]}
    if with_false_path:
        arcs += [("cfg/Q", "mux/S"), ("mux/S", "mux/Y")]
        setup.update({"cfg/Q": [INF], "mux/S": [INF]})
    return timing_graph(SLOW, arcs, setup=setup, endpoints=["ff/D"])


def test_failing_bypass_gets_the_weight_and_late_multicycle_none():
    graph = mux_graph()
    worth = arc_worth(graph)
    bypass = worth.arc[arc_index(graph, "mux/B", "mux/Y")]
    multicycle = worth.arc[arc_index(graph, "mux/A", "mux/Y")]
    assert bypass == near(25 * PS, rel=0.01)
    assert multicycle < 0.01 * 25 * PS
    assert worth.arc[arc_index(graph, "byp/A", "byp/Y")] == near(25 * PS, rel=0.01)
    assert worth.arc[arc_index(graph, "mul/A", "mul/Y")] < 0.01 * 25 * PS


def test_false_path_gets_no_share():
    graph = mux_graph(with_false_path=True)
    worth = arc_worth(graph)
    assert worth.arc[arc_index(graph, "mux/S", "mux/Y")] == 0.0
    assert worth.arc[arc_index(graph, "cfg/Q", "mux/S")] == 0.0
    assert worth.arc[arc_index(graph, "mux/B", "mux/Y")] == near(25 * PS, rel=0.01)


def shared_graph(scene_list, lone_slacks):
    # ten endpoints failing by 5 ps behind one gate, and one path failing alone
    arcs = [("src/Q", "g/A"), ("g/A", "g/Y")]
    setup = {"src/Q": [-5] * len(scene_list), "g/A": [-5] * len(scene_list), "g/Y": [-5] * len(scene_list)}
    endpoints = []
    for number in range(10):
        pin = f"e{number}/D"
        arcs.append(("g/Y", pin))
        setup[pin] = [-5] * len(scene_list)
        endpoints.append(pin)
    arcs += [("lone/Q", "w/A"), ("w/A", "w/Y"), ("w/Y", "ew/D")]
    for pin in ("lone/Q", "w/A", "w/Y", "ew/D"):
        setup[pin] = lone_slacks
    endpoints.append("ew/D")
    return timing_graph(scene_list, arcs, setup=setup, endpoints=endpoints)


def test_arc_shared_by_many_failing_endpoints_outranks_worst_single_path():
    graph = shared_graph(SLOW, [-30])
    worth = arc_worth(graph)
    shared = arc_index(graph, "g/A", "g/Y")
    lone = arc_index(graph, "w/A", "w/Y")
    assert worth.arc[shared] == near(50 * PS)
    assert worth.arc[lone] == near(30 * PS)
    assert worth.arc[shared] > worth.arc[lone]
    assert worth.count[shared] == near(10.0)


def test_worth_sums_slow_scenes_of_every_mode_and_leaves_out_fast():
    scene_list = scenes(modes=("func", "alt"))
    # func/slow, func/fast, alt/slow, alt/fast
    graph = shared_graph(scene_list, [-30, -50, -10, -70])
    worth = arc_worth(graph)
    assert worth.arc[arc_index(graph, "w/A", "w/Y")] == near(40 * PS)
    assert sorted(worth.scenes) == ["alt/slow", "func/slow"]
