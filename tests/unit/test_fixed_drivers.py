import types

import pytest

from delphinium_eco import run
from delphinium_eco.config import Protect
from delphinium_eco.electrical import Electrical, ElectricalSearch
from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.liberty import Library, parse_liberty
from delphinium_eco.model import Candidate, Edit
from delphinium_eco.session import Session
from small_design import PS, SmallDesign, buffer, library_text, loaded, register, scenes

SCENES = scenes()

# macro whose read data is written once for the whole bus (ps and fF, as the small library)
RAM = """  cell (RAM_16) {
    area : 400;
    pin (CLK) {
      direction : input;
      capacitance : 2;
      clock : true;
    }
    bus (DOUT) {
      bus_type : word;
      direction : output;
      max_capacitance : 64;
      pin (DOUT[15:0]) {
      }
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {
          values ("500, 500", "500, 500");
        }
        cell_fall (delay_2x2) {
          values ("500, 500", "500, 500");
        }
        rise_transition (delay_2x2) {
          values ("80, 80", "80, 80");
        }
        fall_transition (delay_2x2) {
          values ("80, 80", "80, 80");
        }
      }
    }
  }
"""


def libraries():
    cells = [buffer("BUFx1_R", 1.0, loaded(10), transition=60), buffer("BUFx2_R", 2.0, loaded(8), transition=20),
             register("DFF_R", 4.0, loaded(30)), RAM]
    text = library_text(cells)
    return {"slow": Library(parse_liberty(text, source="slow.lib")),
            "fast": Library(parse_liberty(text, source="fast.lib"))}


class PlacedDesign(SmallDesign):
    """Small design with placed ports and a record of every site asked for."""

    def __init__(self):
        super().__init__(libraries())
        self.ports = {}
        self.asked = []

    def port_location(self, pin):
        return self.ports[pin]

    def free_site(self, x, y, width, radius):
        self.asked.append((x, y))
        return super().free_site(x, y, width, radius)


LOAD_PLACES = [(30.0, 0.0), (32.0, 0.0), (34.0, 0.0), (36.0, 0.0)]
BESIDE = (1.0, 0.27)


def fanout_design(driver, loads=4):
    """One driver at the origin and registers 30 to 36 um away, with free sites beside each end."""
    design = PlacedDesign()
    design.sites = [BESIDE, (35.0, 0.27), (33.0, 0.54), (31.0, 0.81)]
    instance = driver.rsplit("/", 1)[0] if "/" in driver else ""
    if not instance:
        design.ports[driver] = (0.0, 0.0)
    elif instance == "ram":
        design.add("ram", "RAM_16", (0, 0))
        design.protected.update({"ram", driver})
    else:
        design.add(instance, "BUFx1_R", (0, 0))
    pins = []
    for number, place in enumerate(LOAD_PLACES[:loads]):
        design.add(f"r{number}", "DFF_R", place)
        pins.append(f"r{number}/D")
    design.connect("nq", driver, pins)
    return design


def slew_rows(pin):
    return [Electrical(scene.name, pin, "slew", 70 * PS, 50 * PS) for scene in SCENES]


def watched_search(design):
    predictor = Predictor(design, design.libraries, Policy(buffers=("BUF*",), vt_groups=(("_R", "_L"),)))
    search = ElectricalSearch([], predictor, SCENES)
    search.called = []
    search.offered = []
    search.trials = []
    for name in ("upsizes", "buffers", "clones"):
        original = getattr(search, name)

        def generator(*arguments, original=original, name=name):
            search.called.append(name)
            for candidate in original(*arguments):
                search.offered.append(candidate.move)
                yield candidate

        generator.__name__ = name
        setattr(search, name, generator)
    insert = predictor.insert

    def watched_insert(net, moved, master, site, scenes, purpose="hold", anchor=None):
        search.trials.append((tuple(moved), tuple(site)))
        return insert(net, moved, master, site, scenes, purpose=purpose, anchor=anchor)

    predictor.insert = watched_insert
    return search


FIXED = {"input port": "din", "macro pin": "ram/DOUT[3]", "protected cell": "u1/Y"}


def fixed_search(kind, loads=4):
    driver = FIXED[kind]
    design = fanout_design(driver, loads)
    if kind == "protected cell":
        design.protected.add("u1")
    return design, watched_search(design), driver


# electrical search

def test_a_protected_net_is_left_as_protected():
    design = fanout_design("u1/Y")
    design.protected.add("nq")
    chosen, reason, proof = watched_search(design).fix("nq", "u1/Y", slew_rows("u1/Y"))
    assert chosen is None and reason == "protected"
    assert proof["pins"] == ["u1/Y"]


def test_a_free_driver_is_offered_an_upsize_a_buffer_and_a_clone():
    search = watched_search(fanout_design("u1/Y"))
    chosen, reason, _ = search.fix("nq", "u1/Y", slew_rows("u1/Y"))
    assert chosen is not None and reason == ""
    assert search.called == ["upsizes", "buffers", "clones"]
    assert search.offered == ["resize", "insert", "clone"]


@pytest.mark.parametrize("kind", sorted(FIXED))
def test_a_fixed_driver_on_a_free_net_is_offered_a_buffer_alone(kind):
    _, search, driver = fixed_search(kind)
    chosen, reason, _ = search.fix("nq", driver, slew_rows(driver))
    assert search.called == ["buffers"]
    assert search.offered == ["insert"]
    assert chosen is not None and chosen.move == "insert" and reason == ""


@pytest.mark.parametrize("kind", sorted(FIXED))
def test_the_first_buffer_of_a_fixed_driver_goes_beside_it_with_every_load(kind):
    design, search, driver = fixed_search(kind)
    chosen, _, _ = search.fix("nq", driver, slew_rows(driver))
    moved, site = search.trials[0]
    assert sorted(moved) == sorted(design.loads_of("nq"))
    assert site == BESIDE
    assert design.asked[0] == (0.0, 0.0)
    assert chosen.location == BESIDE and sorted(chosen.loads) == sorted(design.loads_of("nq"))


@pytest.mark.parametrize("kind", sorted(FIXED))
def test_a_fixed_driver_of_one_load_with_a_slew_miss_still_gets_a_buffer_trial(kind):
    design, search, driver = fixed_search(kind, loads=1)
    chosen, _, _ = search.fix("nq", driver, slew_rows(driver))
    assert search.trials and search.trials[0] == (("r0/D",), BESIDE)
    assert chosen is not None and chosen.move == "insert"


@pytest.mark.parametrize("kind", sorted(FIXED))
def test_a_fixed_driver_with_no_site_beside_it_is_buffered_by_its_loads(kind):
    design, search, driver = fixed_search(kind)
    design.sites = [(35.0, 0.27), (33.0, 0.54)]
    chosen, _, _ = search.fix("nq", driver, slew_rows(driver))
    assert chosen is not None and chosen.move == "insert"
    assert chosen.location in design.sites


# ports and their nets

class Net:
    def __init__(self, name, kind="SIGNAL", dont_touch=False):
        self.name, self.kind, self.dont_touch = name, kind, dont_touch

    def getName(self):
        return self.name

    def getSigType(self):
        return self.kind

    def isSpecial(self):
        return self.kind in ("POWER", "GROUND")

    def isDoNotTouch(self):
        return self.dont_touch


class Port:
    def __init__(self, name, net):
        self.name, self.net = name, net

    def getName(self):
        return self.name

    def getNet(self):
        return self.net


def port_session(port_nets=None):
    nets = {"din": Net("din"), "n_out": Net("n_out"), "dout[3]": Net("dout\\[3\\]"), "n5": Net("n5"),
            "keep": Net("keep", dont_touch=True), "VDD": Net("VDD", "POWER")}
    session = Session.__new__(Session)
    protect = Protect() if port_nets is None else Protect(port_nets=port_nets)
    session.config = types.SimpleNamespace(protect=protect)
    session.instances = {}
    session.nets = nets
    # the output port y drives a net of another name, as a netlist with an assign can
    session.ports = {"din": Port("din", nets["din"]), "y": Port("y", nets["n_out"]),
                     "dout[3]": Port("dout\\[3\\]", nets["dout[3]"]), "spare": Port("spare", None)}
    session.table = lambda command, list_fields=(): []
    session.tcl = lambda command: ""
    session._protect()
    return session


def test_by_default_a_port_is_protected_and_its_net_is_free():
    session = port_session()
    for port in ("y", "spare"):
        assert session.is_protected(port)
        assert session.protection_reason(port) == "port"
    for net in ("din", "n_out", "dout[3]"):
        assert not session.is_protected(net)
        assert session.protection_reason(net) == ""
    assert session.is_protected("keep")


def test_by_default_the_net_on_a_port_is_not_held_while_routing():
    assert run._held_nets(port_session()) == {"keep"}


def test_port_nets_protects_and_holds_the_net_on_every_port():
    session = port_session(port_nets=True)
    for net in ("din", "n_out", "dout[3]"):
        assert session.is_protected(net)
        assert session.protection_reason(net) == "net on a port"
    assert session.is_protected("y") and session.protection_reason("y") == "port"
    assert not session.is_protected("n5")
    assert run._held_nets(session) == {"din", "n_out", "dout\\[3\\]", "keep"}


# legalization retry

class EditSession:
    def __init__(self):
        self.undone = []
        self.site_map = "map"
        self.updates = 0

    def undo(self, edit):
        self.undone.append(edit.index)

    def update(self):
        self.updates += 1


def retry(edits):
    repair = run.Repair.__new__(run.Repair)
    repair.session = EditSession()
    repair.refunded = []
    repair.engine = types.SimpleNamespace(refund=repair.refunded.append)
    repair.undone = {}
    repair.edits = list(edits)
    return repair


def buffer_edit(index, net, loads, chain=1):
    places = tuple((1.0 + step, 0.27) for step in range(chain))
    candidate = Candidate(move="insert", net=net, loads=tuple(loads), master_to="BUFx2_R", location=places[0],
                          chain=chain, chain_locations=places if chain > 1 else (), nets=frozenset({net}))
    return Edit(index, 1, candidate, new_instance=f"eco_buf_{index}", new_net=f"eco_net_{index}")


def resize_edit(index, instance, nets=()):
    return Edit(index, 1, Candidate(move="resize", instance=instance, master_from="BUFx1_R", master_to="BUFx2_R",
                                    nets=frozenset(nets)))


def chained_edits():
    # edit 1 places a chain of two buffers, whose first cell the legalizer cannot place
    return {
        "before": resize_edit(0, "u0", ["n0"]),
        "chain": buffer_edit(1, "n1", ["u3/A", "u4/A"], chain=2),
        "resize of its second cell": resize_edit(2, "eco_buf_1_2"),
        "buffer on its net": buffer_edit(3, "eco_net_1_2", ["u3/A"]),
        "buffer of a later cell's load": buffer_edit(4, "n9", ["eco_buf_3/A", "u8/A"]),
        "swap on its net": Edit(5, 1, Candidate(move="pin_swap", instance="u5", pins=("A", "B"),
                                                nets=frozenset({"n5", "eco_net_1"}))),
        "pair on a later cell": Edit(6, 1, Candidate(move="pair", members=(
            Candidate(move="resize", instance="u6", master_from="BUFx1_R", master_to="BUFx2_R"),
            Candidate(move="resize", instance="eco_buf_4", master_from="BUFx2_R", master_to="BUFx1_R")))),
        "unrelated": resize_edit(7, "u7", ["n7"]),
    }


@pytest.mark.parametrize("order", ["commit", "reversed"])
def test_edits_made_on_a_dropped_cell_or_net_are_undone_with_it_in_reverse_order(order):
    edits = chained_edits()
    listed = list(edits.values()) if order == "commit" else list(reversed(list(edits.values())))
    repair = retry(listed)
    kept = repair.drop_unplaced(listed, {"eco_buf_1"})
    assert repair.session.undone == [6, 5, 4, 3, 2, 1]
    assert repair.refunded == [edits[name].candidate for name in (
        "pair on a later cell", "swap on its net", "buffer of a later cell's load", "buffer on its net",
        "resize of its second cell", "chain")]
    assert sorted(edit.index for edit in kept) == [0, 7]
    assert sorted(edit.index for edit in repair.edits) == [0, 7]
    assert repair.undone == {"no_legal_site": 6}


def test_edits_on_cells_that_the_dropped_edit_did_not_make_are_kept():
    edits = chained_edits()
    listed = list(edits.values())
    repair = retry(listed)
    kept = repair.drop_unplaced(listed, {"eco_buf_4"})
    assert repair.session.undone == [6, 4]
    assert [edit.index for edit in kept] == [0, 1, 2, 3, 5, 7]


def test_a_cell_that_no_edit_made_fails_the_commit():
    listed = list(chained_edits().values())
    repair = retry(listed)
    with pytest.raises(run.CommitFailed):
        repair.drop_unplaced(listed, {"u_core_42"})
    assert repair.session.undone == [] and repair.refunded == []


# cell area

ROW_UM = 3.78


class Master:
    def __init__(self, name, kind, width, height=ROW_UM, block=False):
        self.name, self.kind, self.width, self.height, self.block = name, kind, width, height, block

    def getName(self):
        return self.name

    def getType(self):
        return self.kind

    def isBlock(self):
        return self.block

    def getWidth(self):
        return round(self.width * 1000)

    def getHeight(self):
        return round(self.height * 1000)


def test_cell_area_counts_antenna_diodes_and_leaves_out_physical_cells_and_macros():
    masters = [Master("sg13g2_inv_1", "CORE", 1.44), Master("sg13g2_antennanp", "CORE_ANTENNACELL", 0.96),
               Master("sg13g2_tap_1", "CORE_WELLTAP", 0.48), Master("sg13g2_fill_2", "CORE", 0.96),
               Master("sg13g2_fill_1", "CORE_SPACER", 0.48), Master("sg13g2_decap_4", "CORE", 1.92),
               Master("sg13g2_endcap", "ENDCAP", 0.48),
               Master("RM_IHPSG13_1P_4096x16", "BLOCK", 400.0, 300.0, block=True)]
    instances = [types.SimpleNamespace(getMaster=lambda master=master: master) for master in masters]
    session = Session.__new__(Session)
    session.block = types.SimpleNamespace(getInsts=lambda: instances)
    session.config = types.SimpleNamespace(cells=types.SimpleNamespace(fill=["sg13g2_fill_2"]))
    session.dbu_per_um = 1000
    assert session.cell_area() == pytest.approx((1.44 + 0.96) * ROW_UM)
