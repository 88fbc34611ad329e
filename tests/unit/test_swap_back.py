from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.hold import HoldSearch
from small_design import PS, SmallDesign, inverter, library, scenes, timing_graph

POLICY = Policy(vt_groups=(("_R", "_L"),))


def chain(master):
    libraries = {corner: library([inverter("INVx1_R", 1.0, 30 * scale), inverter("INVx1_L", 1.0, 20 * scale),
                                  inverter("INVx2_R", 2.0, 22 * scale)])
                 for corner, scale in (("slow", 1.0), ("fast", 0.4))}
    design = SmallDesign(libraries)
    design.add("u0", "INVx1_R")
    design.add("u1", master)
    design.add("u2", "INVx1_R")
    design.connect("n0", "u0/Y", ["u1/A"])
    design.connect("n1", "u1/Y", ["u2/A"])
    graph = timing_graph(scenes(), [("u0/Y", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "u2/A")],
                         hold={"u2/A": [20, -4]}, endpoints=("u2/A",))
    return graph, Predictor(design, libraries, POLICY)


def test_a_swap_back_between_flavours_is_a_vt_swap_credited_at_the_paths_pin():
    graph, predictor = chain("INVx1_L")
    search = HoldSearch(graph, predictor, sped_up={"u1": "INVx1_R"})
    path = [graph.pin_index[pin] for pin in ("u1/A", "u1/Y", "u2/A")]
    candidate = search.try_swap_back(path, {"fast": 3 * PS})
    assert candidate is not None and candidate.move == "vt_swap"
    assert candidate.hold_delta["func/fast"]["u1/A"] > 3 * PS


def test_a_swap_back_between_sizes_is_a_resize():
    graph, predictor = chain("INVx2_R")
    search = HoldSearch(graph, predictor, sped_up={"u1": "INVx1_R"})
    path = [graph.pin_index[pin] for pin in ("u1/A", "u1/Y", "u2/A")]
    candidate = search.try_swap_back(path, {"fast": 1 * PS})
    assert candidate is not None and candidate.move == "resize"


def test_a_swap_back_that_falls_short_at_the_paths_pin_is_not_offered():
    graph, predictor = chain("INVx1_L")
    search = HoldSearch(graph, predictor, sped_up={"u1": "INVx1_R"})
    path = [graph.pin_index[pin] for pin in ("u1/A", "u1/Y", "u2/A")]
    assert search.try_swap_back(path, {"fast": 30 * PS}) is None
