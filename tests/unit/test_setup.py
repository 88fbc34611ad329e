from delphinium_eco.electrical import Electrical, electrical_candidates
from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.ledger import RoomLedger
from delphinium_eco.model import Candidate
from delphinium_eco.setup import rank_key, setup_candidates
from delphinium_eco.worth import arc_worth
from small_design import (PS, SmallDesign, buffer, inverter, library, loaded, near, register, scenes,
                          timing_graph)

SCENES = scenes()


def libraries():
    # INVx1_L and INVx2_R are equally fast, and INVx2_R costs area
    common = [buffer("BUFx1_R", 1.0, loaded(10)), register("DFF_R", 4.0, loaded(30))]
    slow = [inverter("INVx1_R", 1.0, loaded(30)), inverter("INVx1_L", 1.0, loaded(20)),
            inverter("INVx2_R", 2.0, loaded(20))]
    fast = [inverter("INVx1_R", 1.0, loaded(12)), inverter("INVx1_L", 1.0, loaded(10)),
            inverter("INVx2_R", 2.0, loaded(10))]
    return {"slow": library(common + slow), "fast": library(common + fast)}


def policy(**changes):
    settings = dict(vt_groups=(("_R", "_L"),), buffers=("BUF*",), setup_margin=5 * PS, hold_margin=5 * PS)
    settings.update(changes)
    return Policy(**settings)


def inverter_case(fast_hold_slack):
    design = SmallDesign(libraries())
    design.add("ff1", "DFF_R", (0, 0))
    design.add("u1", "INVx1_R", (5, 0))
    design.add("ff2", "DFF_R", (10, 0))
    design.connect("n0", "ff1/QN", ["u1/A"])
    design.connect("n1", "u1/Y", ["ff2/D"])
    pins = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]
    graph = timing_graph(SCENES, [("ff1/QN", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "ff2/D")],
                         setup={pin: [-20, 50] for pin in pins},
                         hold={pin: [40, fast_hold_slack] for pin in pins}, endpoints=["ff2/D"])
    predictor = Predictor(design, design.libraries, policy())
    room = RoomLedger(graph, 5 * PS, 5 * PS)
    return setup_candidates(graph, arc_worth(graph), predictor, room)


def test_vt_swap_ranks_ahead_of_a_resize_of_equal_gain():
    swap = Candidate(move="vt_swap", instance="u1", area_delta=0.0, worth=10 * PS)
    resize = Candidate(move="resize", instance="u1", area_delta=1.0, worth=10 * PS)
    assert sorted([resize, swap], key=rank_key)[0] is swap


def test_setup_search_offers_the_vt_swap_first():
    found = inverter_case(fast_hold_slack=100)
    moves = [(candidate.move, candidate.master_to) for candidate in found]
    assert ("vt_swap", "INVx1_L") in moves
    assert ("resize", "INVx2_R") in moves
    swap = found[moves.index(("vt_swap", "INVx1_L"))]
    resize = found[moves.index(("resize", "INVx2_R"))]
    assert swap.worth == near(resize.worth, rel=0.01)
    assert moves[0] == ("vt_swap", "INVx1_L")


def test_setup_move_that_would_break_fast_hold_is_refused():
    # every move speeds u1 up by 2 ps at the fast corner, where 6 ps of hold slack less a 5 ps margin leave 1 ps
    assert inverter_case(fast_hold_slack=100) != []
    assert inverter_case(fast_hold_slack=6) == []


def fanout_case(policy_changes=None, driver=("ff1", "DFF_R", "CLK", "QN")):
    # one driver of eight loads, of which the first two fail setup by 20 ps
    name, master, input_pin, output_pin = driver
    design = SmallDesign(libraries())
    design.add(name, master, (0, 0))
    output = f"{name}/{output_pin}"
    arcs = [(f"{name}/{input_pin}", output)]
    setup = {arcs[0][0]: [-20, 50], output: [-20, 50]}
    loads = []
    for number in range(8):
        gate, capture = f"b{number}", f"r{number}"
        design.add(gate, "BUFx1_R", (5 + number, 5))
        design.add(capture, "DFF_R", (10 + number, 5))
        design.connect(f"m{number}", f"{gate}/Y", [f"{capture}/D"])
        loads.append(f"{gate}/A")
        arcs += [(output, f"{gate}/A"), (f"{gate}/A", f"{gate}/Y"), (f"{gate}/Y", f"{capture}/D")]
        slack = -20 if number < 2 else 50
        for pin in (f"{gate}/A", f"{gate}/Y", f"{capture}/D"):
            setup[pin] = [slack, 50]
    design.connect("nq", output, loads)
    graph = timing_graph(SCENES, arcs, setup=setup, hold={pin: [40, 40] for pin in setup},
                         endpoints=[f"r{number}/D" for number in range(8)])
    predictor = Predictor(design, design.libraries, policy(**(policy_changes or {})))
    return design, graph, predictor


COMBINATIONAL = ("g", "BUFx1_R", "A", "Y")


def test_setup_never_clones_a_register():
    design, graph, predictor = fanout_case()
    found = setup_candidates(graph, arc_worth(graph), predictor, RoomLedger(graph, 5 * PS, 5 * PS))
    assert not [candidate for candidate in found if candidate.move == "clone" and candidate.instance == "ff1"]


def test_setup_clones_a_combinational_driver_of_many_loads():
    design, graph, predictor = fanout_case(driver=COMBINATIONAL)
    found = setup_candidates(graph, arc_worth(graph), predictor, RoomLedger(graph, 5 * PS, 5 * PS))
    assert [candidate for candidate in found if candidate.move == "clone" and candidate.instance == "g"]


def test_setup_splits_a_register_load_by_a_buffer_instead():
    design, graph, predictor = fanout_case()
    found = setup_candidates(graph, arc_worth(graph), predictor, RoomLedger(graph, 5 * PS, 5 * PS))
    splits = [candidate for candidate in found
              if (candidate.move == "insert" and candidate.net == "nq")
              or (candidate.move == "clone" and candidate.instance.startswith("b"))]
    assert splits


def fanout_rows(pin):
    return [Electrical(scene.name, pin, "fanout", 8, 4) for scene in SCENES]


def test_electrical_clones_a_combinational_driver_of_many_loads():
    design, graph, predictor = fanout_case({"buffers": ()}, driver=COMBINATIONAL)
    found, _ = electrical_candidates(fanout_rows("g/Y"), predictor, SCENES)
    assert [(candidate.move, candidate.instance) for candidate in found] == [("clone", "g")]


def test_electrical_never_clones_a_register():
    design, graph, predictor = fanout_case({"buffers": ()})
    found, left = electrical_candidates(fanout_rows("ff1/QN"), predictor, SCENES)
    assert not [candidate for candidate in found if candidate.move == "clone"]
    assert left


def slew_case(fast_hold_slack):
    # only INVx2_R meets the 50 ps slew limit, and it is 2 ps faster at the fast corner
    slow = [inverter("INVx1_R", 1.0, loaded(30), transition=60),
            inverter("INVx1_L", 1.0, loaded(25), transition=55),
            inverter("INVx2_R", 2.0, loaded(20), transition=20), register("DFF_R", 4.0, loaded(30))]
    fast = [inverter("INVx1_R", 1.0, loaded(12), transition=60),
            inverter("INVx1_L", 1.0, loaded(11), transition=55),
            inverter("INVx2_R", 2.0, loaded(10), transition=20), register("DFF_R", 4.0, loaded(30))]
    design = SmallDesign({"slow": library(slow), "fast": library(fast)})
    design.add("ff1", "DFF_R", (0, 0))
    design.add("u1", "INVx1_R", (5, 0))
    design.add("ff2", "DFF_R", (10, 0))
    design.connect("n0", "ff1/QN", ["u1/A"])
    design.connect("n1", "u1/Y", ["ff2/D"])
    pins = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]
    graph = timing_graph(SCENES, [("ff1/QN", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "ff2/D")],
                         setup={pin: [50, 50] for pin in pins},
                         hold={pin: [40, fast_hold_slack] for pin in pins}, endpoints=["ff2/D"])
    predictor = Predictor(design, design.libraries, policy(buffers=()))
    rows = [Electrical(scene.name, "u1/Y", "slew", 60 * PS, 50 * PS) for scene in SCENES]
    return electrical_candidates(rows, predictor, SCENES, RoomLedger(graph, 5 * PS, 5 * PS))


def test_electrical_fix_that_would_break_fast_hold_is_refused():
    found, left = slew_case(fast_hold_slack=100)
    assert [(candidate.move, candidate.master_to) for candidate in found] == [("resize", "INVx2_R")]
    found, left = slew_case(fast_hold_slack=6)
    assert found == []
    assert left and all(violation.reason not in ("protected", "constraint") for violation in left)


def held_net_case(protected):
    design = SmallDesign(libraries())
    design.add("ff1", "DFF_R", (0, 0))
    design.add("u1", "INVx1_R", (5, 0))
    design.add("ff2", "DFF_R", (10, 0))
    design.connect("n0", "ff1/QN", ["u1/A"])
    design.connect("n1", "u1/Y", ["ff2/D"])
    design.protected.update(protected)
    pins = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]
    graph = timing_graph(SCENES, [("ff1/QN", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "ff2/D")],
                         setup={pin: [-20, 50] for pin in pins},
                         hold={pin: [40, 100] for pin in pins}, endpoints=["ff2/D"])
    predictor = Predictor(design, design.libraries, policy())
    return [(candidate.move, candidate.master_to) for candidate in
            setup_candidates(graph, arc_worth(graph), predictor, RoomLedger(graph, 5 * PS, 5 * PS))]


def test_a_cell_on_a_held_net_may_take_a_vt_swap_but_no_resize():
    # the swap keeps the footprint and pins, so the held net's wires stay as they are
    assert held_net_case({"n1"}) == [("vt_swap", "INVx1_L")]


def test_a_cell_with_a_protected_pin_takes_no_move():
    assert held_net_case({"u1/Y"}) == []
    assert held_net_case({"u1"}) == []
