from delphinium_eco import run
from delphinium_eco.model import Candidate
from delphinium_eco.session import Session
from delphinium_eco.sitemap import Row, SiteMap


def single(move, name):
    if move == "insert":
        return Candidate("insert", instance=name, net="n_" + name, loads=(name + "/A",), master_to="BUFx2_ASAP7_75t_R")
    if move == "pin_swap":
        return Candidate("pin_swap", instance=name, pins=("A", "B"))
    return Candidate(move, instance=name)


def pair(first, second, name):
    return Candidate("pair", instance=name, members=(single(first, name + "a"), single(second, name + "b")))


def kept(candidates, stage):
    return sorted(candidate.instance for candidate in run._no_reroute(candidates, stage))


def test_a_drift_commit_sizes_and_swaps_flavours_on_setup_paths_and_nothing_else():
    candidates = [single(move, move) for move in ("vt_swap", "resize", "clone", "insert", "pin_swap")]
    assert kept(candidates, "setup") == ["resize", "vt_swap"]


def test_a_drift_commit_takes_a_setup_pair_of_any_two_resizes_or_vt_swaps():
    pairs = [pair("resize", "resize", "p1"), pair("resize", "vt_swap", "p2"), pair("vt_swap", "resize", "p3"),
             pair("vt_swap", "vt_swap", "p4")]
    assert kept(pairs, "setup") == ["p1", "p2", "p3", "p4"]


def test_a_drift_commit_refuses_a_setup_pair_with_a_clone_insert_or_pin_swap_half():
    pairs = [pair("resize", "clone", "p1"), pair("clone", "vt_swap", "p2"), pair("vt_swap", "pin_swap", "p3"),
             pair("insert", "resize", "p4"), pair("resize", "vt_swap", "p5")]
    assert kept(pairs, "setup") == ["p5"]


def test_a_drift_commit_keeps_hold_to_vt_swaps_and_delay_cells():
    candidates = [single(move, move) for move in ("vt_swap", "resize", "clone", "insert", "pin_swap")]
    assert kept(candidates, "hold") == ["insert", "vt_swap"]


def test_a_drift_commit_mends_electrical_misses_with_vt_swaps_resizes_and_buffers():
    candidates = [single(move, move) for move in ("vt_swap", "resize", "clone", "insert", "pin_swap")]
    assert kept(candidates, "electrical") == ["insert", "resize", "vt_swap"]


# resizes in place

PS = 1e-12
SITE = 54
ROW_HEIGHT = 270
WIDTHS = {"INVx2_ASAP7_75t_R": 216, "BUFx2_ASAP7_75t_R": 270, "BUFx2_ASAP7_75t_L": 270, "BUFx3_ASAP7_75t_R": 324,
          "BUFx4_ASAP7_75t_R": 378}


class Master:
    def __init__(self, name):
        self.width = WIDTHS[name]

    def getWidth(self):
        return self.width


class Placed:
    def __init__(self, master, site, row):
        self.master = Master(master)
        self.location = (site * SITE, row * ROW_HEIGHT)

    def getMaster(self):
        return self.master

    def getLocation(self):
        return self.location


def placed_view():
    # row 1 holds u1 on sites 4 to 8, v1 on 10 to 14 and w1 on 15 to 19, with sites 0 to 3 and 9 free
    instances = {"u1": Placed("BUFx2_ASAP7_75t_R", 4, 1), "v1": Placed("BUFx2_ASAP7_75t_R", 10, 1),
                 "w1": Placed("BUFx2_ASAP7_75t_R", 15, 1)}
    rows = [Row("ROW_%d" % number, 0, number * ROW_HEIGHT, SITE, ROW_HEIGHT, 20) for number in range(2)]
    boxes = [(x, y, x + record.master.width, y + ROW_HEIGHT)
             for record in instances.values() for x, y in [record.location]]
    view = object.__new__(Session)
    view.instances = instances
    view.site_map = SiteMap.build(rows, cells=boxes)
    view._master = Master
    return view


def test_a_larger_master_fits_in_place_over_free_sites_to_its_right():
    assert placed_view().fits_in_place("u1", "BUFx3_ASAP7_75t_R")


def test_a_larger_master_that_would_need_the_sites_of_a_neighbour_does_not_fit():
    # four free sites lie to its left and the row below is empty, but the cell would have to move
    view = placed_view()
    assert not view.fits_in_place("u1", "BUFx4_ASAP7_75t_R")
    assert not view.fits_in_place("v1", "BUFx3_ASAP7_75t_R")


def test_a_larger_master_does_not_fit_past_the_end_of_its_row():
    assert not placed_view().fits_in_place("w1", "BUFx3_ASAP7_75t_R")


def test_a_master_no_wider_than_the_cell_always_fits():
    view = placed_view()
    assert view.fits_in_place("v1", "BUFx2_ASAP7_75t_L")
    assert view.fits_in_place("v1", "INVx2_ASAP7_75t_R")


# ff1/QN drives u1 and ff5, u1 drives u2 and ff3, u2 drives ff2, and ff2 drives ff4
NETS = {"n1": ("ff1/QN", ["u1/A", "ff5/D"]), "n2": ("u1/Y", ["u2/A", "ff3/D"]), "n3": ("u2/Y", ["ff2/D"]),
        "n4": ("ff2/QN", ["ff4/D"])}
SCENES = ("func/slow", "func/fast", "test/fast")


class DriftSession:
    def __init__(self, hold=None, fitting=None):
        self.hold = hold or {}
        self.fitting = fitting
        self.asked = []

    def instance_pins(self, instance):
        pins = [driver for driver, _ in NETS.values()] + [load for _, loads in NETS.values() for load in loads]
        return [pin for pin in pins if pin.startswith(instance + "/")]

    def net_of(self, pin):
        return next((net for net, (driver, loads) in NETS.items() if pin == driver or pin in loads), None)

    def driver_of(self, net):
        return NETS[net][0]

    def loads_of(self, net):
        return list(NETS[net][1])

    def pin_slacks(self, pins):
        # every setup slack fails, so only the hold slack can refuse a resize
        return {scene: {pin: (-30 * PS, self.hold.get((scene, pin), 20 * PS), 10 * PS) for pin in pins}
                for scene in SCENES}

    def fits_in_place(self, instance, master):
        self.asked.append((instance, master))
        return self.fitting is None or (instance, master) in self.fitting


def drift_repair(session):
    repair = object.__new__(run.Repair)
    repair.session = session
    repair.margin = (3 * PS, 5 * PS)
    return repair


def resize(instance, master="BUFx3_ASAP7_75t_R"):
    return Candidate("resize", instance=instance, master_from="BUFx2_ASAP7_75t_R", master_to=master)


def swap(instance):
    return Candidate("vt_swap", instance=instance, master_from="BUFx2_ASAP7_75t_R", master_to="BUFx2_ASAP7_75t_L")


def in_place(session, candidates):
    return drift_repair(session).sized_in_place(candidates)


def test_a_drift_setup_resize_that_fits_and_leaves_hold_room_on_its_nets_is_made():
    # ff4/D misses hold, but n4 is not a net of u1
    session = DriftSession(hold={("func/fast", "ff4/D"): -8 * PS, ("test/fast", "ff3/D"): 5 * PS})
    candidates = [resize("u1"), swap("u2")]
    assert in_place(session, candidates) == candidates
    assert ("u1", "BUFx3_ASAP7_75t_R") in session.asked


def test_a_drift_setup_resize_whose_cell_would_move_is_refused():
    session = DriftSession(fitting={("u2", "BUFx3_ASAP7_75t_R")})
    candidates = [resize("u1"), swap("u1"), resize("u2")]
    assert in_place(session, candidates) == [swap("u1"), resize("u2")]


def test_only_the_masters_that_fit_in_place_are_made_when_a_cell_offers_two():
    fitting = {("u1", "BUFx3_ASAP7_75t_R")}
    for candidates in ([resize("u1"), resize("u1", "BUFx4_ASAP7_75t_R")],
                       [resize("u1", "BUFx4_ASAP7_75t_R"), resize("u1")]):
        kept = in_place(DriftSession(fitting=fitting), candidates)
        assert resize("u1", "BUFx4_ASAP7_75t_R") not in kept


def test_a_drift_setup_resize_is_refused_for_a_pin_under_the_hold_margin_on_its_output_net_in_any_scene():
    session = DriftSession(hold={("test/fast", "ff3/D"): 4 * PS})
    assert in_place(session, [resize("u1"), swap("u1")]) == [swap("u1")]


def test_a_drift_setup_resize_is_refused_for_a_pin_under_the_hold_margin_on_its_input_net():
    session = DriftSession(hold={("func/fast", "ff5/D"): 1 * PS})
    assert in_place(session, [resize("u1"), resize("u2")]) == [resize("u2")]


def test_a_vt_swap_is_made_beside_hold_misses_because_it_reroutes_nothing():
    session = DriftSession(hold={("func/fast", "ff3/D"): -6 * PS, ("func/fast", "ff5/D"): -6 * PS}, fitting=set())
    assert in_place(session, [swap("u1"), swap("u2")]) == [swap("u1"), swap("u2")]


def test_a_drift_setup_pair_stands_or_falls_with_its_resize_half():
    fits = Candidate("pair", instance="u2", members=(resize("u2"), swap("u1")))
    moves = Candidate("pair", instance="u2", members=(swap("u1"), resize("u2", "BUFx4_ASAP7_75t_R")))
    session = DriftSession(fitting={("u2", "BUFx3_ASAP7_75t_R"), ("u1", "BUFx3_ASAP7_75t_R")})
    assert in_place(session, [fits]) == [fits]
    assert in_place(session, [moves]) == []
    near_hold = Candidate("pair", instance="u2", members=(resize("u1"), resize("u2")))
    session = DriftSession(hold={("func/fast", "ff3/D"): 2 * PS})
    assert in_place(session, [near_hold]) == []
