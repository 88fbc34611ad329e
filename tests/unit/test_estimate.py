from delphinium_eco.estimate import Estimator, Policy, Predictor
from delphinium_eco.liberty import Library
from small_design import FF, PS, SmallDesign, buffer, inverter, kit_table, library, near, scenes


def corner_libraries(slow_cells, fast_cells):
    return {"slow": library(slow_cells), "fast": library(fast_cells)}


def test_stage_delay_uses_each_corners_own_table():
    # the fast corner has half the intrinsic delay of the slow one but a quarter of its load slope
    libraries = corner_libraries([buffer("BUFX", 1.0, lambda slew, load: 20 + 2 * load, input_cap=4.0)],
                                 [buffer("BUFX", 1.0, lambda slew, load: 10 + 0.5 * load, input_cap=4.0)])
    design = SmallDesign(libraries, rc=(20.0, 0.2 * FF), wire_um=2.0)
    for name in ("u0", "u1", "u2", "u3"):
        design.add(name, "BUFX")
    design.connect("n0", "u0/Y", ["u1/A", "u2/A", "u3/A"])
    estimator = Estimator(design, libraries)

    # 3 loads of 4 fF and 0.4 fF of wire
    load = 12.4
    slow = estimator.stage("u0", "Y", "slow").delay
    fast = estimator.stage("u0", "Y", "fast").delay
    assert slow == near((20 + 2 * load) * PS)
    assert fast == near((10 + 0.5 * load) * PS)
    assert fast != near(slow * 10 / 20, rel=0.05)


def test_asap7_fast_corner_delay_is_read_from_the_fast_library(asap7_nldm):
    files = {corner: asap7_nldm / f"asap7sc7p5t_INVBUF_RVT_{kit}_nldm_220122.lib.gz"
             for corner, kit in (("slow", "SS"), ("fast", "FF"))}
    libraries = {corner: Library.load([str(path)], cache_dir="") for corner, path in files.items()}
    design = SmallDesign(libraries, slew=20 * PS, wire_um=0.0)
    design.add("u0", "BUFx2_ASAP7_75t_R")
    estimator = Estimator(design, libraries)

    ratios = []
    for column in (1, 5):
        expected = {}
        for corner, path in files.items():
            slews, loads, rise = kit_table(path, "BUFx2_ASAP7_75t_R", "cell_rise")
            _, _, fall = kit_table(path, "BUFx2_ASAP7_75t_R", "cell_fall")
            row = slews.index(20.0)
            expected[corner] = max(rise[row][column], fall[row][column]) * PS
            load = loads[column] * FF
            assert estimator.stage("u0", "Y", corner, load=load).delay == near(expected[corner])
        ratios.append(expected["fast"] / expected["slow"])
    # no single slow-to-fast factor fits both loads
    assert abs(ratios[0] - ratios[1]) > 0.05 * ratios[0]


def test_vt_swap_gain_at_each_corner_comes_from_that_corners_tables():
    libraries = corner_libraries([inverter("INVx1_R", 1.0, 30), inverter("INVx1_L", 1.0, 20)],
                                 [inverter("INVx1_R", 1.0, 12), inverter("INVx1_L", 1.0, 10)])
    design = SmallDesign(libraries)
    for name in ("u0", "u1", "u2"):
        design.add(name, "INVx1_R")
    design.connect("n0", "u0/Y", ["u1/A"])
    design.connect("n1", "u1/Y", ["u2/A"])
    predictor = Predictor(design, libraries, Policy(vt_groups=(("_R", "_L"),)))

    candidate, problems = predictor.master_change("u1", "INVx1_L", scenes())
    assert problems == []
    assert candidate.delay["slow"] == near(-10 * PS)
    # scaling the slow gain by the RVT delay ratio would predict 4 ps
    assert candidate.delay["fast"] == near(-2 * PS)
    assert candidate.setup_delta["func/fast"]["u1/Y"] == near(2 * PS)


def split_design(wire_um):
    libraries = corner_libraries([buffer("BUFX", 1.0, 10)], [buffer("BUFX", 1.0, 5)])
    design = SmallDesign(libraries, rc={"slow": (20.0, 0.2 * FF), "fast": (15.0, 0.15 * FF)}, wire_um=wire_um)
    design.add("u0", "BUFX", (0.0, 0.0))
    design.add("u1", "BUFX", (10.0, 0.0))
    design.add("u2", "BUFX", (10.0, 5.0))
    design.add("u3", "BUFX", (-4.0, 0.0))
    design.connect("n0", "u0/Y", ["u1/A", "u2/A", "u3/A"])
    return design, Estimator(design, libraries)


def test_split_net_wire_comes_from_steiner_length_and_layer_rc():
    design, estimator = split_design(wire_um=20.0)
    # site (0, 5) with loads at (10, 0) and (10, 5): a 10 by 5 box, 15 um of tree
    for corner in ("slow", "fast"):
        stage, _, _, _ = estimator.split("n0", ["u1/A", "u2/A"], (0.0, 5.0), "BUFX", corner)
        resistance, capacitance = design.rc[corner]
        assert stage.wire.length == near(15.0)
        assert stage.wire.resistance == near(15.0 * resistance)
        assert stage.wire.capacitance == near(15.0 * capacitance)
        assert stage.load == near(15.0 * capacitance + 2 * 0.5 * FF)


def test_split_net_is_never_timed_with_zero_wire():
    # the original net has no wire and the site sits on the moved load
    design, estimator = split_design(wire_um=0.0)
    for corner in ("slow", "fast"):
        stage, _, _, _ = estimator.split("n0", ["u1/A"], (10.0, 0.0), "BUFX", corner)
        assert stage.wire is not None
        assert stage.wire.length > 0.0
        assert stage.wire.resistance > 0.0
        assert stage.wire.capacitance > 0.0
        assert stage.load > 0.5 * FF
