from delphinium_eco.ledger import AreaLedger, Floors, RoomLedger, bill_cells
from delphinium_eco.model import Candidate
from small_design import PS, near, scenes, timing_graph

# delay cells offered for the bill, as (master, area, delay per corner)
DELAY_CELLS = [
    ("DLY1", 1.0, {"slow": 100 * PS, "fast": 100 * PS}),
    ("DLY2", 2.0, {"slow": 200 * PS, "fast": 200 * PS}),
]


def candidate(move, area, purpose="setup", **fields):
    return Candidate(move=move, area_delta=area, purpose=purpose, **fields)


def test_area_reserve_counts_whole_cells():
    misses = [(f"r{number}/D", {"slow": 20 * PS, "fast": 20 * PS}, "") for number in range(400)]
    bill = bill_cells(misses, DELAY_CELLS)
    ledger = AreaLedger(100000.0, 3.0)
    ledger.reserve(bill)
    # 400 cells of one unit each, never 400 * 20 / 100 = 80 units
    assert ledger.reserved_um2 == near(400.0)
    assert len(bill) == 400


def test_area_reserve_counts_a_shared_point_once():
    misses = [(f"r{number}/D", {"fast": 20 * PS}, "u7/Y") for number in range(3)]
    misses.append(("r9/D", {"fast": 150 * PS}, ""))
    bill = bill_cells(misses, DELAY_CELLS)
    assert sum(item.area for item in bill) == near(1.0 + 2.0)


def reserved_ledger():
    # 3% of 20000 is 600, and 400 of bill with 50 of drift leave 150 for setup
    ledger = AreaLedger(20000.0, 3.0)
    ledger.reserve([400.0], drift_um2=50.0)
    return ledger


def test_setup_cannot_spend_the_reserve():
    ledger = reserved_ledger()
    assert ledger.budget_um2 == near(600.0)
    assert ledger.allows(candidate("resize", 150.0))
    assert not ledger.allows(candidate("resize", 151.0))
    assert ledger.allows(candidate("insert", 151.0, purpose="hold"))


def test_batch_is_capped_at_the_area_left():
    ledger = reserved_ledger()
    batch = [candidate("resize", 60.0, instance=f"u{number}") for number in range(5)]
    kept = ledger.cap(batch)
    assert [item.instance for item in kept] == ["u0", "u1"]


def test_past_the_budget_only_moves_without_area_pass():
    ledger = reserved_ledger()
    ledger.charge(candidate("resize", 150.0))
    ledger.charge(candidate("insert", 450.0, purpose="hold"))
    assert ledger.allows(candidate("vt_swap", 0.0))
    assert ledger.allows(candidate("resize", -0.1))
    assert ledger.allows(candidate("pin_swap", 0.0))
    assert not ledger.allows(candidate("resize", 0.01))
    assert not ledger.allows(candidate("insert", 0.01, purpose="hold"))
    assert not ledger.allows(candidate("insert", 0.01, purpose="slew"))


def chain(length, scene_list, setup, hold=None):
    pins = [f"p{number}" for number in range(length)]
    arcs = list(zip(pins, pins[1:]))
    return pins, timing_graph(scene_list, arcs,
                              setup={pin: setup for pin in pins},
                              hold={pin: hold for pin in pins} if hold else None,
                              endpoints=[pins[-1]])


def hold_cell(pin, cost):
    return candidate("insert", 1.0, purpose="hold", pins=(pin,),
                     setup_delta={"func/slow": {pin: -cost * PS}},
                     hold_delta={"func/fast": {pin: cost * PS}})


def test_two_hold_cells_cannot_spend_the_same_setup_room():
    # a +30 ps slow path with hold cells at levels 4 and 9, each 22 ps with a 5 ps margin
    scene_list = scenes()
    pins, graph = chain(12, scene_list, [30, 200], [50, -20])
    first = hold_cell(pins[4], 22)
    second = hold_cell(pins[9], 22)
    assert RoomLedger(graph, setup_margin=5 * PS).check(second) is None

    room = RoomLedger(graph, setup_margin=5 * PS)
    assert room.check(first) is None
    room.charge(first)
    refusal = room.check(second)
    assert refusal is not None
    assert room.setup_room(pins[9], "func/slow") == near(8 * PS)


def upsize(pin_a, pin_b, loss):
    # a mode A upsize on a side branch, slowing a path of mode B
    return candidate("resize", 0.1, purpose="setup", pins=(pin_a,),
                     setup_delta={"A/slow": {pin_a: 3 * PS}, "B/slow": {pin_b: -loss * PS}})


def floor_case(path_slack):
    scene_list = scenes(modes=("A", "B"), corners=(("slow", "slow"),))
    side = [f"a{number}" for number in range(12)]
    path = [f"b{number}" for number in range(13)]
    worst = [f"w{number}" for number in range(3)]
    arcs = list(zip(path, path[1:])) + list(zip(worst, worst[1:]))
    setup = {pin: [-10, 100] for pin in side}
    setup.update({pin: [100, path_slack] for pin in path})
    setup.update({pin: [100, -30] for pin in worst})
    graph = timing_graph(scene_list, arcs, setup=setup, endpoints=[path[-1], worst[-1]])
    floors = Floors({"A/slow": -10 * PS, "B/slow": -30 * PS}, 2 * PS)
    return RoomLedger(graph, floors=floors), side, path


def offer(room, candidates):
    accepted = []
    for item in candidates:
        if room.check(item) is None:
            room.charge(item)
            accepted.append(item)
    return accepted


def test_floor_refuses_every_loss_on_the_worst_path():
    # mode B's worst path sits at its start WNS of -30 ps
    room, side, path = floor_case(-30)
    accepted = offer(room, [upsize(side[number], path[number], 0.8) for number in range(12)])
    assert accepted == []
    assert room.setup_room(path[-1], "B/slow") == near(-30 * PS)


def test_floor_losses_count_cumulatively():
    # 8 ps above the -30 ps floor and a 2 ps margin leave 6 ps, so 7 losses of 0.8 ps
    room, side, path = floor_case(-22)
    accepted = offer(room, [upsize(side[number], path[number], 0.8) for number in range(12)])
    assert len(accepted) == 7
    assert room.setup_room(path[-1], "B/slow") == near(-27.6 * PS)
