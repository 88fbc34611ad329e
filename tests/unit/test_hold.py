from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.hold import hold_candidates
from small_design import PS, SmallDesign, buffer, library, loaded, nand2, register, scenes, timing_graph

SCENES = scenes()


def libraries():
    cells = [buffer("BUFx1_R", 1.0, loaded(10)), buffer("DLY16_R", 1.5, loaded(16)),
             buffer("DLY32_R", 2.0, loaded(32)), nand2("NAND2x1_R", 1.0, loaded(10), loaded(10)),
             register("DFF_R", 4.0, loaded(30))]
    return {"slow": library(cells), "fast": library(cells)}


def policy():
    return Policy(delay_cells=("DLY*",), buffers=("BUF*",), setup_margin=3 * PS, hold_margin=5 * PS,
                  site_radius=20.0)


def build(instances, nets):
    design = SmallDesign(libraries())
    for name, (master, at) in instances.items():
        design.add(name, master, at)
    for net, (driver, loads) in nets.items():
        design.connect(net, driver, loads)
    return design


def slacks(pins, slow, fast):
    return {pin: [slow, fast] for pin in pins}


def search(design, arcs, setup, hold, endpoints):
    graph = timing_graph(SCENES, arcs, setup=setup, hold=hold, endpoints=endpoints)
    predictor = Predictor(design, design.libraries, policy())
    return hold_candidates(graph, predictor)


def fast_hold_gain(candidate, pin):
    return candidate.hold_delta.get("func/fast", {}).get(pin, 0.0)


# one register-to-register path: ff1/QN -> u1/A -> u1/Y -> ff2/D
SIMPLE_INSTANCES = {"ff1": ("DFF_R", (0, 0)), "u1": ("BUFx1_R", (5, 0)), "ff2": ("DFF_R", (10, 0))}
SIMPLE_NETS = {"n0": ("ff1/QN", ["u1/A"]), "n1": ("u1/Y", ["ff2/D"])}
SIMPLE_ARCS = [("ff1/QN", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "ff2/D")]
SIMPLE_PINS = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]


def test_split_over_two_points_fixes_what_no_single_point_can():
    # 30 ps of hold is needed and every point has 20 ps of setup room with a 3 ps margin,
    # so one 32 ps cell fits nowhere and 16 ps at each of two points does
    instances = {"ff1": ("DFF_R", (0, 0)), "s1": ("DFF_R", (0, 5)), "u1": ("NAND2x1_R", (5, 0)),
                 "x": ("BUFx1_R", (5, 5)), "u2": ("BUFx1_R", (10, 0)),
                 "ff2": ("DFF_R", (15, 0)), "ff3": ("DFF_R", (10, 5))}
    nets = {"n0": ("ff1/QN", ["u1/A"]), "n1": ("s1/QN", ["u1/B"]), "n2": ("u1/Y", ["u2/A", "x/A"]),
            "n3": ("u2/Y", ["ff2/D"]), "n4": ("x/Y", ["ff3/D"])}
    arcs = [("ff1/QN", "u1/A"), ("s1/QN", "u1/B"), ("u1/A", "u1/Y"), ("u1/B", "u1/Y"),
            ("u1/Y", "u2/A"), ("u1/Y", "x/A"), ("u2/A", "u2/Y"), ("u2/Y", "ff2/D"),
            ("x/A", "x/Y"), ("x/Y", "ff3/D")]
    early = ["ff1/QN", "u1/A", "u1/Y", "u2/A", "u2/Y", "ff2/D"]
    others = ["s1/QN", "u1/B", "x/A", "x/Y", "ff3/D"]
    setup = slacks(early + others, 20, 100)
    hold = slacks(early, 20, -25)
    hold.update(slacks(others, 20, 30))
    design = build(instances, nets)
    # the worst path through both points has 200 ps, as in the plan review's case
    design.through = 200 * PS

    candidates, violations = search(design, arcs, setup, hold, ["ff2/D", "ff3/D"])
    assert [violation.reason for violation in violations] == []
    assert len(candidates) >= 2
    assert len({candidate.purpose for candidate in candidates}) == 1
    for candidate in candidates:
        anchor = candidate.pins[0]
        slow_delay = -candidate.setup_delta["func/slow"][anchor]
        assert slow_delay + 3 * PS <= 20 * PS
    assert sum(fast_hold_gain(candidate, candidate.pins[0]) for candidate in candidates) >= 30 * PS


def test_split_is_refused_when_one_path_runs_through_both_points():
    # the same points, but one 20 ps path passes through both, so two 16 ps cells break it
    instances = {"ff1": ("DFF_R", (0, 0)), "s1": ("DFF_R", (0, 5)), "u1": ("NAND2x1_R", (5, 0)),
                 "x": ("BUFx1_R", (5, 5)), "u2": ("BUFx1_R", (10, 0)),
                 "ff2": ("DFF_R", (15, 0)), "ff3": ("DFF_R", (10, 5))}
    nets = {"n0": ("ff1/QN", ["u1/A"]), "n1": ("s1/QN", ["u1/B"]), "n2": ("u1/Y", ["u2/A", "x/A"]),
            "n3": ("u2/Y", ["ff2/D"]), "n4": ("x/Y", ["ff3/D"])}
    arcs = [("ff1/QN", "u1/A"), ("s1/QN", "u1/B"), ("u1/A", "u1/Y"), ("u1/B", "u1/Y"),
            ("u1/Y", "u2/A"), ("u1/Y", "x/A"), ("u2/A", "u2/Y"), ("u2/Y", "ff2/D"),
            ("x/A", "x/Y"), ("x/Y", "ff3/D")]
    early = ["ff1/QN", "u1/A", "u1/Y", "u2/A", "u2/Y", "ff2/D"]
    others = ["s1/QN", "u1/B", "x/A", "x/Y", "ff3/D"]
    setup = slacks(early + others, 20, 100)
    hold = slacks(early, 20, -25)
    hold.update(slacks(others, 20, 30))
    design = build(instances, nets)
    design.through = 20 * PS

    candidates, violations = search(design, arcs, setup, hold, ["ff2/D", "ff3/D"])
    fixed = sum(fast_hold_gain(candidate, candidate.pins[0]) for candidate in candidates)
    assert fixed < 30 * PS
    assert [violation.reason for violation in violations] == ["no_setup_room"]
    assert violations[0].proof


def test_no_site_is_never_claimed_on_the_radius_alone():
    # 200 ps of setup room lets a delay cell sit well past the 20 um search radius
    design = build(SIMPLE_INSTANCES, SIMPLE_NETS)
    design.sites = [(60.0, 0.0)]
    candidates, violations = search(design, SIMPLE_ARCS, slacks(SIMPLE_PINS, 200, 200),
                                    slacks(SIMPLE_PINS, 20, -25), ["ff2/D"])
    assert violations == []
    assert len(candidates) == 1
    assert tuple(candidates[0].location) == (60.0, 0.0)


def test_no_site_searches_as_far_as_the_delay_budget_reaches():
    design = build(SIMPLE_INSTANCES, SIMPLE_NETS)
    design.sites = []
    candidates, violations = search(design, SIMPLE_ARCS, slacks(SIMPLE_PINS, 200, 200),
                                    slacks(SIMPLE_PINS, 20, -25), ["ff2/D"])
    assert candidates == []
    assert len(violations) == 1
    assert violations[0].proof
    if violations[0].reason == "no_site":
        assert max(design.site_calls) > 20.0


def test_endpoint_pin_is_the_last_resort():
    design = build(SIMPLE_INSTANCES, SIMPLE_NETS)
    candidates, violations = search(design, SIMPLE_ARCS, slacks(SIMPLE_PINS, 200, 200),
                                    slacks(SIMPLE_PINS, 20, -25), ["ff2/D"])
    assert violations == []
    assert len(candidates) == 1
    assert candidates[0].pins[0] != "ff2/D"


def test_endpoint_pin_is_used_when_nothing_else_has_room():
    # a tight side branch off u1/Y leaves setup room only at ff2/D itself
    instances = dict(SIMPLE_INSTANCES, z=("BUFx1_R", (10, 5)), ff4=("DFF_R", (15, 5)))
    nets = {"n0": ("ff1/QN", ["u1/A"]), "n1": ("u1/Y", ["ff2/D", "z/A"]), "n2": ("z/Y", ["ff4/D"])}
    arcs = SIMPLE_ARCS + [("u1/Y", "z/A"), ("z/A", "z/Y"), ("z/Y", "ff4/D")]
    setup = slacks(["ff1/QN", "u1/A", "u1/Y", "z/A", "z/Y", "ff4/D"], 10, 200)
    setup["ff2/D"] = [200, 200]
    hold = slacks(SIMPLE_PINS, 20, -25)
    hold.update(slacks(["z/A", "z/Y", "ff4/D"], 20, 30))
    design = build(instances, nets)
    candidates, violations = search(design, arcs, setup, hold, ["ff2/D", "ff4/D"])
    assert violations == []
    assert [candidate.pins[0] for candidate in candidates] == ["ff2/D"]


def test_point_shared_by_failing_endpoints_wins():
    instances = {"ff1": ("DFF_R", (0, 0)), "g": ("BUFx1_R", (5, 0)), "a": ("BUFx1_R", (10, 0)),
                 "b": ("BUFx1_R", (10, 5)), "e1": ("DFF_R", (15, 0)), "e2": ("DFF_R", (15, 5))}
    nets = {"n0": ("ff1/QN", ["g/A"]), "n1": ("g/Y", ["a/A", "b/A"]),
            "n2": ("a/Y", ["e1/D"]), "n3": ("b/Y", ["e2/D"])}
    arcs = [("ff1/QN", "g/A"), ("g/A", "g/Y"), ("g/Y", "a/A"), ("g/Y", "b/A"),
            ("a/A", "a/Y"), ("b/A", "b/Y"), ("a/Y", "e1/D"), ("b/Y", "e2/D")]
    pins = ["ff1/QN", "g/A", "g/Y", "a/A", "a/Y", "b/A", "b/Y", "e1/D", "e2/D"]
    design = build(instances, nets)

    candidates, violations = search(design, arcs, slacks(pins, 200, 200), slacks(pins, 20, -25),
                                    ["e1/D", "e2/D"])
    assert violations == []
    assert len(candidates) == 1
    assert candidates[0].pins[0] in ("ff1/QN", "g/A", "g/Y")


def test_shared_register_output_wins_over_two_private_points():
    # the two failing paths meet only at the launching register's output
    instances = {"ff1": ("DFF_R", (0, 0)), "a": ("BUFx1_R", (5, 0)), "b": ("BUFx1_R", (5, 5)),
                 "e1": ("DFF_R", (10, 0)), "e2": ("DFF_R", (10, 5))}
    nets = {"n0": ("ff1/QN", ["a/A", "b/A"]), "n1": ("a/Y", ["e1/D"]), "n2": ("b/Y", ["e2/D"])}
    arcs = [("ff1/QN", "a/A"), ("ff1/QN", "b/A"), ("a/A", "a/Y"), ("b/A", "b/Y"),
            ("a/Y", "e1/D"), ("b/Y", "e2/D")]
    pins = ["ff1/QN", "a/A", "a/Y", "b/A", "b/Y", "e1/D", "e2/D"]
    design = build(instances, nets)

    candidates, violations = search(design, arcs, slacks(pins, 200, 200), slacks(pins, 20, -25),
                                    ["e1/D", "e2/D"])
    assert violations == []
    assert [candidate.pins[0] for candidate in candidates] == ["ff1/QN"]
    assert fast_hold_gain(candidates[0], "a/A") >= 30 * PS
    assert fast_hold_gain(candidates[0], "b/A") >= 30 * PS


def test_a_macro_input_pin_takes_hold_delay_on_its_own_net():
    # a register drives a RAM input straight, and only the RAM pin is left as a point
    instances = {"ff1": ("DFF_R", (0, 0)), "ram": ("DFF_R", (10, 0))}
    design = build(instances, {"n0": ("ff1/QN", ["ram/D"])})
    reasons = {"ff1/QN": "dont-touch net", "ram/D": "macro pin"}
    design.protected = set(reasons)
    design.protection_reason = lambda name: reasons.get(name, "")
    pins = ["ff1/QN", "ram/D"]
    candidates, violations = search(design, [("ff1/QN", "ram/D")], slacks(pins, 200, 200),
                                    slacks(pins, 20, -25), ["ram/D"])
    assert violations == []
    assert [candidate.pins[0] for candidate in candidates] == ["ram/D"]
