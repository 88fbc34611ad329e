import math
import os
from pathlib import Path

import pytest

from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.liberty import Library, parse_liberty
from small_design import SmallDesign, buffer, cell_text, library_text, loaded, nand2, scenes

SCENES = scenes()
CORNERS = ["fast", "slow"]


def with_limit(text, limit):
    """Cell text with a max_fanout written on its output pin."""
    return text.replace("direction : output;", f"direction : output;\n      max_fanout : {limit};", 1)


def with_default(text, limit):
    return text.replace("  delay_model", f"  default_max_fanout : {limit};\n  delay_model", 1)


def bidirectional(name):
    return (f"  cell ({name}) {{\n    area : 1;\n"
            "    pin (EN) {\n      direction : input;\n      capacitance : 0.5;\n    }\n"
            "    pin (PAD) {\n      direction : inout;\n      capacitance : 1;\n      function : \"EN\";\n"
            "    }\n  }\n")


def parse(text):
    return parse_liberty(text, source="fanout.lib")


# pin limits in the small library

def test_a_pin_without_a_limit_has_an_infinite_fanout():
    cells = parse(library_text([buffer("BUFx1_R", 1.0, loaded(10))]))
    assert math.isinf(cells["BUFx1_R"].pins["Y"].max_fanout)
    assert math.isinf(cells["BUFx1_R"].pins["A"].max_fanout)


def test_a_pin_takes_its_own_max_fanout():
    cells = parse(library_text([with_limit(buffer("BUFx1_R", 1.0, loaded(10)), 5)]))
    assert cells["BUFx1_R"].pins["Y"].max_fanout == 5.0
    assert math.isinf(cells["BUFx1_R"].pins["A"].max_fanout)


def test_the_library_default_reaches_outputs_and_never_inputs():
    text = with_default(library_text([buffer("BUFx1_R", 1.0, loaded(10)),
                                      nand2("NAND2x1_R", 1.0, loaded(12), loaded(14))]), 8)
    cells = parse(text)
    assert cells["BUFx1_R"].pins["Y"].max_fanout == 8.0
    assert cells["NAND2x1_R"].pins["Y"].max_fanout == 8.0
    for cell, pin in (("BUFx1_R", "A"), ("NAND2x1_R", "A"), ("NAND2x1_R", "B")):
        assert math.isinf(cells[cell].pins[pin].max_fanout), f"{cell}/{pin}"


def test_the_library_default_reaches_an_inout_pin():
    cells = parse(with_default(library_text([bidirectional("IOx1")]), 8))
    assert cells["IOx1"].pins["PAD"].max_fanout == 8.0
    assert math.isinf(cells["IOx1"].pins["EN"].max_fanout)


def test_a_pin_limit_takes_precedence_over_the_library_default():
    text = with_default(library_text([with_limit(buffer("BUFx1_R", 1.0, loaded(10)), 3),
                                      buffer("BUFx2_R", 2.0, loaded(8))]), 8)
    cells = parse(text)
    assert cells["BUFx1_R"].pins["Y"].max_fanout == 3.0
    assert cells["BUFx2_R"].pins["Y"].max_fanout == 8.0


# IHP SG13G2 slow corner

def test_the_ihp_library_default_fanout_is_read():
    # a missing kit fails the test, because a skipped check reads as a pass
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        pytest.fail("FLOW_HOME is not set, so the IHP SG13G2 Liberty file cannot be found")
    path = Path(flow_home) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    if not path.is_file():
        pytest.fail(f"{path} does not exist")
    cells = parse_liberty(path.read_text(), source=str(path))
    assert cells["sg13g2_buf_8"].pins["X"].max_fanout == 8.0
    assert math.isinf(cells["sg13g2_buf_8"].pins["A"].max_fanout)


# clone against the limit of an input net's driver

def libraries(limit):
    cells = [with_limit(buffer("DRVx1_R", 1.0, loaded(10)), limit), buffer("BUFx1_R", 1.0, loaded(10)),
             nand2("NAND2x1_R", 1.0, loaded(12), loaded(14))]
    text = library_text(cells)
    return {"slow": Library(parse_liberty(text, source="slow.lib")),
            "fast": Library(parse_liberty(text, source="fast.lib"))}


def clone_case(limit, loads, driver="u0/Y", second=None):
    """Clone of u1 (BUFx1_R or NAND2x1_R) whose input net n0 carries u1/A and loads - 1 other buffers."""
    design = SmallDesign(libraries(limit))
    design.add("u1", "NAND2x1_R" if second else "BUFx1_R", (10, 0))
    if driver != "in0":
        design.add("u0", "DRVx1_R", (0, 0))
    others = [f"s{number}" for number in range(loads - 1)]
    for number, name in enumerate(others):
        design.add(name, "BUFx1_R", (10, 2 + number))
    design.connect("n0", driver, ["u1/A"] + [f"{name}/A" for name in others])

    if second:
        design.add("u2", "DRVx1_R", (0, 5))
        extra = [f"t{number}" for number in range(second - 1)]
        for number, name in enumerate(extra):
            design.add(name, "BUFx1_R", (10, 20 + number))
        design.connect("n2", "u2/Y", ["u1/B"] + [f"{name}/A" for name in extra])

    sinks = [f"k{number}" for number in range(4)]
    for number, name in enumerate(sinks):
        design.add(name, "BUFx1_R", (20, 4 * number))
    design.connect("n1", "u1/Y", [f"{name}/A" for name in sinks])

    predictor = Predictor(design, design.libraries, Policy())
    _, problems = predictor.clone("u1", ["k2/A", "k3/A"], (20.0, 10.0), SCENES)
    return [problem for problem in problems if problem[0] == "fanout"]


def test_a_driver_at_its_limit_is_reported_at_every_corner():
    found = clone_case(limit=4, loads=4)
    assert sorted(problem[1] for problem in found) == CORNERS


def test_a_driver_below_its_limit_is_not_reported():
    assert clone_case(limit=4, loads=3) == []


def test_a_driver_past_its_limit_is_reported_at_every_corner():
    found = clone_case(limit=4, loads=6)
    assert sorted(problem[1] for problem in found) == CORNERS


def test_a_port_driver_is_never_reported():
    assert clone_case(limit=1, loads=6, driver="in0") == []


def test_every_input_net_of_the_clone_is_checked():
    found = clone_case(limit=4, loads=2, second=4)
    assert sorted(problem[1] for problem in found) == CORNERS
    assert clone_case(limit=4, loads=2, second=3) == []
