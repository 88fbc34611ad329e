import math

from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.hold import hold_bill, hold_candidates
from small_design import PS, SmallDesign, buffer, library, loaded, near, register, scenes, timing_graph

SCENES = scenes()
SETUP_MARGIN = 3.0
HOLD_MARGIN = 5.0

# delay cells as (area, slow delay, fast delay), delays in ps
SHORT = (0.75, 30.0, 12.0)
LONG = (2.0, 70.0, 28.0)


def libraries(delay_cells):
    """Slow and fast libraries with the given delay cells, every input pin 1 fF except DFFH_R's."""
    per_corner = {}
    for column, corner in enumerate(("slow", "fast")):
        cells = [register("DFF_R", 4.0, (30.0, 20.0)[column], input_cap=1.0),
                 register("DFFH_R", 4.0, (30.0, 20.0)[column], input_cap=4.0),
                 buffer("BUFx1_R", 1.0, (10.0, 6.0)[column], input_cap=1.0)]
        for name, (area, slow, fast) in delay_cells.items():
            cells.append(buffer(name, area, (slow, fast)[column], input_cap=1.0))
        per_corner[corner] = library(cells)
    return per_corner


def policy(**changes):
    settings = dict(delay_cells=("DLY*",), buffers=(), setup_margin=SETUP_MARGIN * PS,
                    hold_margin=HOLD_MARGIN * PS, site_radius=20.0)
    settings.update(changes)
    return Policy(**settings)


# ff1/QN -> u1/A -> u1/Y -> ff2/D
PATH_PINS = ["ff1/QN", "u1/A", "u1/Y", "ff2/D"]
PATH_ARCS = [("ff1/QN", "u1/A"), ("u1/A", "u1/Y"), ("u1/Y", "ff2/D")]


def path_case(delay_cells, setup_room, hold_slow, hold_fast, through=None, **changes):
    """Design, graph and predictor of one failing path, slacks in ps at every pin.

    Wires carry no resistance or capacitance, so every stage is its cell's
    table alone and the expected figures are plain sums.
    """
    design = SmallDesign(libraries(delay_cells), rc=(0.0, 0.0))
    design.add("ff1", "DFF_R", (0, 0))
    design.add("u1", "BUFx1_R", (5, 0))
    design.add("ff2", "DFF_R", (10, 0))
    design.connect("n0", "ff1/QN", ["u1/A"])
    design.connect("n1", "u1/Y", ["ff2/D"])
    design.through = (setup_room if through is None else through) * PS
    graph = timing_graph(SCENES, PATH_ARCS,
                         setup={pin: [setup_room, 500] for pin in PATH_PINS},
                         hold={pin: [hold_slow, hold_fast] for pin in PATH_PINS},
                         endpoints=["ff2/D"])
    return design, graph, Predictor(design, design.libraries, policy(**changes))


def search(case):
    _, graph, predictor = case
    return hold_candidates(graph, predictor)


def hold_gain(candidate, corner):
    changes = candidate.hold_delta.get(f"func/{corner}", {})
    return min(changes.get(load, 0.0) for load in candidate.loads)


def setup_loss(candidate):
    changes = candidate.setup_delta.get("func/slow", {})
    return -min(changes.get(load, 0.0) for load in candidate.loads)


def test_miss_beyond_one_cell_gives_one_chain_that_covers_every_corner():
    # needs are 5 + 60 = 65 ps slow and 5 + 40 = 45 ps fast
    # DLY_SHORT_R: ceil(45 / 12) = 4 cells for the fast corner, and 4 * 30 = 120 ps slow covers 65
    # DLY_LONG_R: one cell covers 65 ps slow, the fast corner needs ceil(45 / 28) = 2
    # so 4 * 0.75 = 3.0 beats 2 * 2.0 = 4.0, although the worst miss is at the slow corner
    cells = {"DLY_SHORT_R": SHORT, "DLY_LONG_R": LONG}
    candidates, violations = search(path_case(cells, 500, -60, -40))
    count = max(math.ceil(65 / 30), math.ceil(45 / 12))
    assert count == 4
    assert violations == []
    assert len(candidates) == 1
    chain = candidates[0]
    assert chain.move == "insert"
    assert chain.master_to == "DLY_SHORT_R"
    assert chain.chain == count
    assert len(chain.chain_locations) == count
    assert chain.area_delta == near(count * 0.75)
    assert hold_gain(chain, "slow") == near(count * 30 * PS)
    assert hold_gain(chain, "fast") == near(count * 12 * PS)
    assert hold_gain(chain, "slow") >= 65 * PS
    assert hold_gain(chain, "fast") >= 45 * PS


def test_chain_cells_sit_in_one_row():
    cells = {"DLY_SHORT_R": SHORT}
    candidates, _ = search(path_case(cells, 500, 50, -40))
    assert len(candidates) == 1
    rows = {location[1] for location in candidates[0].chain_locations}
    assert len(rows) == 1


def test_larger_cell_wins_when_its_chain_has_less_area():
    # DLY_LONG_R at 1.25 um2: 2 * 1.25 = 2.5 against 4 * 0.75 = 3.0 for DLY_SHORT_R
    cells = {"DLY_SHORT_R": SHORT, "DLY_LONG_R": (1.25, 70.0, 28.0)}
    candidates, violations = search(path_case(cells, 500, -60, -40))
    assert violations == []
    assert len(candidates) == 1
    chain = candidates[0]
    assert (chain.master_to, chain.chain) == ("DLY_LONG_R", 2)
    assert chain.area_delta == near(2 * 1.25)
    assert hold_gain(chain, "slow") == near(2 * 70 * PS)
    assert hold_gain(chain, "fast") == near(2 * 28 * PS)


def test_equal_area_goes_to_the_chain_of_least_slow_delay():
    # DLY_LONG_R at 1.5 um2, 50 ps slow and 28 ps fast: one cell is short of 65 ps slow, two
    # give 100 ps slow and 56 ps fast for 2 * 1.5 = 3.0 um2, the area of 4 DLY_SHORT_R
    # cells, whose slow delay is 4 * 30 = 120 ps
    cells = {"DLY_SHORT_R": SHORT, "DLY_LONG_R": (1.5, 50.0, 28.0)}
    candidates, violations = search(path_case(cells, 500, -60, -40))
    assert 2 * 1.5 == 4 * 0.75
    assert violations == []
    assert len(candidates) == 1
    chain = candidates[0]
    assert (chain.master_to, chain.chain) == ("DLY_LONG_R", 2)
    assert setup_loss(chain) == near(2 * 50 * PS)


def test_miss_within_one_cell_is_a_chain_of_one():
    # 5 + 5 = 10 ps fast, which one DLY_SHORT_R cell of 12 ps covers
    cells = {"DLY_SHORT_R": SHORT, "DLY_LONG_R": LONG}
    candidates, violations = search(path_case(cells, 500, 50, -5))
    assert violations == []
    assert len(candidates) == 1
    assert (candidates[0].master_to, candidates[0].chain) == ("DLY_SHORT_R", 1)
    assert candidates[0].area_delta == near(0.75)


def test_chain_delay_is_the_sum_of_its_stages_each_at_its_own_load():
    # ff1/QN drives ff2/D of 4 fF directly, and DLY_R is 10 ps fast and 20 ps slow
    # plus 2 ps per fF of load
    design = SmallDesign({corner: library([
        register("DFF_R", 4.0, 20.0, input_cap=1.0),
        register("DFFH_R", 4.0, 20.0, input_cap=4.0),
        buffer("DLY_R", 0.75, loaded(base, 2.0), input_cap=1.0)])
        for corner, base in (("slow", 20.0), ("fast", 10.0))}, rc=(0.0, 0.0))
    design.add("ff1", "DFF_R", (0, 0))
    design.add("ff2", "DFFH_R", (10, 0))
    design.connect("n0", "ff1/QN", ["ff2/D"])
    pins = ["ff1/QN", "ff2/D"]
    graph = timing_graph(SCENES, [("ff1/QN", "ff2/D")],
                         setup={pin: [500, 500] for pin in pins},
                         hold={pin: [50, -40] for pin in pins}, endpoints=["ff2/D"])
    candidates, violations = hold_candidates(graph, Predictor(design, design.libraries, policy()))

    # an inner stage drives the next cell's 1 fF, the last one ff2/D's 4 fF
    inner_fast, last_fast = 10 + 2 * 1.0, 10 + 2 * 4.0
    inner_slow, last_slow = 20 + 2 * 1.0, 20 + 2 * 4.0
    # three cells give 12 + 12 + 18 = 42 ps, short of 5 + 40 = 45 ps, and four give 54 ps
    assert 2 * inner_fast + last_fast < 45 <= 3 * inner_fast + last_fast
    assert violations == []
    assert len(candidates) == 1
    chain = candidates[0]
    assert chain.chain == 4
    assert tuple(chain.loads) == ("ff2/D",)
    assert hold_gain(chain, "fast") == near((3 * inner_fast + last_fast) * PS)
    assert setup_loss(chain) == near((3 * inner_slow + last_slow) * PS)


def test_chain_is_never_longer_than_max_chain():
    # 45 ps fast needs ceil(45 / 12) = 4 cells at one point, one more than max_chain allows,
    # so the delay is split over several points of the path
    cells = {"DLY_SHORT_R": SHORT}
    candidates, violations = search(path_case(cells, 500, 50, -40, max_chain=3))
    assert violations == []
    assert len(candidates) >= 2
    assert all(candidate.chain <= 3 for candidate in candidates)
    assert len({candidate.purpose for candidate in candidates}) == 1
    assert len({candidate.pins[0] for candidate in candidates}) == len(candidates)
    for candidate in candidates:
        assert hold_gain(candidate, "fast") == near(candidate.chain * 12 * PS)
    assert sum(hold_gain(candidate, "fast") for candidate in candidates) >= 45 * PS


def test_same_miss_stays_at_one_point_when_max_chain_allows_it():
    cells = {"DLY_SHORT_R": SHORT}
    candidates, violations = search(path_case(cells, 500, 50, -40, max_chain=4))
    assert violations == []
    assert len(candidates) == 1
    assert candidates[0].chain == 4


def test_max_chain_defaults_to_six_in_the_planner():
    # 5 + 65 = 70 ps fast is ceil(70 / 12) = 6 cells, and 5 + 75 = 80 ps would need 7
    cells = {"DLY_SHORT_R": SHORT}
    assert math.ceil(70 / 12) == 6 and math.ceil(80 / 12) == 7
    candidates, _ = search(path_case(cells, 500, 50, -65))
    assert [candidate.chain for candidate in candidates] == [6]
    candidates, _ = search(path_case(cells, 500, 50, -75))
    assert all(candidate.chain <= 6 for candidate in candidates)
    assert len(candidates) != 1
    if candidates:
        assert sum(hold_gain(candidate, "fast") for candidate in candidates) >= 80 * PS


def test_miss_beyond_every_chain_and_split_is_left_without_a_short_chain():
    # with max_chain 2 each point gives at most 2 * 12 = 24 ps fast, and the 4 points of the
    # path together 96 ps, short of 5 + 200 = 205 ps. Setup room is ample, so the reason
    # must be no_candidate, never no_setup_room, which would excuse the violation.
    cells = {"DLY_SHORT_R": SHORT}
    candidates, violations = search(path_case(cells, 500, 50, -200, max_chain=2))
    assert len(PATH_PINS) * 2 * 12 < 205
    assert candidates == []
    assert [violation.reason for violation in violations] == ["no_candidate"]


def test_setup_room_is_judged_on_the_whole_chain_delay():
    # 4 cells of 30 ps slow plus the 3 ps margin need 123 ps of room, and 124 ps has it
    cells = {"DLY_SHORT_R": SHORT}
    candidates, violations = search(path_case(cells, 124, 50, -40))
    assert 4 * 30 + SETUP_MARGIN < 124
    assert violations == []
    assert len(candidates) == 1
    assert candidates[0].chain == 4
    assert setup_loss(candidates[0]) == near(4 * 30 * PS)


def test_chain_that_exceeds_the_setup_room_is_refused():
    # one cell would fit 122 ps of room (30 + 3 ps), the chain of 4 needs 123 ps. Any split
    # over the one path also needs 4 cells, 120 ps slow against the 122 ps through them all.
    cells = {"DLY_SHORT_R": SHORT}
    candidates, violations = search(path_case(cells, 122, 50, -40))
    assert 30 + SETUP_MARGIN < 122 < 4 * 30 + SETUP_MARGIN
    assert candidates == []
    assert [violation.reason for violation in violations] == ["no_setup_room"]
    assert violations[0].proof


def test_hold_bill_prices_a_found_chain_in_whole_cells():
    cells = {"DLY_SHORT_R": SHORT, "DLY_LONG_R": LONG}
    _, graph, predictor = path_case(cells, 500, 50, -40)
    bill = hold_bill(graph, predictor)
    # 4 whole cells of 0.75 um2, never 45 / 12 * 0.75 = 2.81 um2
    assert [(item.master, item.cells) for item in bill] == [("DLY_SHORT_R", 4)]
    assert bill[0].area == near(4 * 0.75)


def test_hold_bill_prices_an_unfixed_miss_at_the_chain_of_least_area():
    # 122 ps of room leaves the miss unfixed, as for the refused chain. 45 ps fast costs
    # 4 * 0.75 = 3.0 um2 of DLY_SHORT_R or 2 * 2.0 = 4.0 um2 of DLY_LONG_R, and the cheaper is billed.
    cells = {"DLY_SHORT_R": SHORT, "DLY_LONG_R": LONG}
    case = path_case(cells, 122, 50, -40)
    candidates, violations = search(case)
    assert candidates == []
    assert len(violations) == 1
    _, graph, predictor = path_case(cells, 122, 50, -40)
    bill = hold_bill(graph, predictor)
    assert [(item.master, item.cells) for item in bill] == [("DLY_SHORT_R", 4)]
    assert bill[0].area == near(4 * 0.75)
