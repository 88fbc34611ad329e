import types

import numpy as np
import pytest

from delphinium_eco import run
from delphinium_eco.batch import form_batch
from delphinium_eco.changes import apply_edit, member_edits, parse_change_list, write_change_list
from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.joint import Chain, PairSearch, room_refusal
from delphinium_eco.ledger import RoomLedger
from delphinium_eco.liberty import Library
from delphinium_eco.model import Candidate, Edit
from delphinium_eco.session import Session
from delphinium_eco.setup import SetupSearch, setup_candidates
from delphinium_eco.worth import arc_worth
from small_design import FF, PS, SmallDesign, scenes, timing_graph
from test_chain_changes import Block, Database, Instance, Master, create_instance, create_net, opendb  # noqa: F401

SLOW = scenes(corners=(("slow", "slow"),))
SL = "_ASAP7_75t_SL"


@pytest.fixture(scope="module")
def slvt(asap7_nldm):
    return {"slow": Library.load(sorted(str(path) for path in asap7_nldm.glob("asap7sc7p5t_SIMPLE_SLVT_SS_*")))}


class ChainDesign(SmallDesign):
    """Every net 0.4 fF of wire, with fixed pin capacitances and input slews where given."""

    def __init__(self, libraries, caps, slews):
        super().__init__(libraries, rc=(20.0, 0.2 * FF), wire_um=2.0)
        self.caps = caps
        self.slews = slews

    def pin_cap(self, pin, corner):
        if pin in self.caps:
            return self.caps[pin]
        return super().pin_cap(pin, corner)

    def input_slew(self, pin, corner):
        return self.slews.get(pin, 20 * PS)


def chain_design(libraries, first, driver, load, side_p=0.6, side_d=0.6, sink=1.1):
    """p (first) drives d (driver) and a 0.6 fF port, d drives x (load) and port x2, x drives port out.

    The slews at d and x are those of the cells before them, as the timer would give them.
    """
    caps = {"side": side_p * FF, "x2": side_d * FF, "out": sink * FF}
    design = ChainDesign(libraries, caps, {})
    design.add("p", first + SL, (0, 0))
    design.add("d", driver + SL, (2, 0))
    design.add("x", load + SL, (4, 0))
    design.connect("np", "p/Y", ["d/A", "side"])
    design.connect("nd", "d/Y", ["x/A", "x2"])
    design.connect("nx", "x/Y", ["out"])
    library = libraries["slow"]
    slew = 20 * PS
    for instance, net in (("p", "np"), ("d", "nd")):
        load_cap = sum(design.pin_cap(pin, "slow") for pin in design.loads_of(net)) + 0.4 * FF
        cell = library.cell(design.masters[instance])
        slew = cell.arc("A", "Y").delay(slew, load_cap)[1]
        following = "d/A" if instance == "p" else "x/A"
        design.slews[following] = slew
    design.slews["p/A"] = 20 * PS
    return design


PATH = ["p/A", "p/Y", "d/A", "d/Y", "x/A", "x/Y", "out"]


def chain_graph(design, x2_slack_ps=50.0):
    arcs = list(zip(PATH, PATH[1:])) + [("d/Y", "x2")]
    setup = {pin: [-20.0] for pin in PATH}
    setup["x2"] = [x2_slack_ps]
    graph = timing_graph(SLOW, arcs, setup=setup, hold={pin: [100.0] for pin in setup}, endpoints=["out", "x2"])
    for index, pin in enumerate(graph.pins):
        graph.slew[index, :] = design.input_slew(pin, "slow")
    return graph


def predictor_of(design):
    return Predictor(design, design.libraries, Policy(vt_groups=(("_R", "_L", "_SL"),)))


def pairs_of(found, driver="d", load="x"):
    return [candidate for candidate in found if candidate.move == "pair"
            and {member.instance for member in candidate.members} == {driver, load}]


# estimate

def test_a_pair_that_slows_the_upstream_driver_is_not_predicted_to_gain(slvt):
    # AND2x2 to AND2x6 takes 0.54 fF more at d/A, so p slows by 2.5 ps and its slew grows by 5 ps
    design = chain_design(slvt, "AND3x1", "AND2x2", "AND3x1")
    predictor = predictor_of(design)
    chain = Chain(predictor, "d", "x", "x/Y", "A", "A")
    prediction = chain.estimate("AND2x6" + SL, "AND3x4" + SL, SLOW)
    anchor = prediction.candidate(move="pair").setup_delta["func/slow"]["x/Y"]
    assert anchor == pytest.approx(-1.78 * PS, abs=0.05 * PS)
    # the other load of p sees only p's slowdown
    assert prediction.candidate(move="pair").setup_delta["func/slow"]["side"] == pytest.approx(-2.55 * PS,
                                                                                               abs=0.05 * PS)

    graph = chain_graph(design)
    found = setup_candidates(graph, arc_worth(graph), predictor, RoomLedger(graph))
    assert pairs_of(found) == []


def test_a_pair_is_admitted_only_where_it_beats_the_better_single_by_the_margin(slvt):
    # AND3x1 to AND3x2 keeps its A pin, so p is unaffected
    design = chain_design(slvt, "AND2x2", "AND3x1", "AND5x1")
    graph = chain_graph(design)
    search = SetupSearch(graph, arc_worth(graph), predictor_of(design), RoomLedger(graph))
    found = search.candidates()
    best_single = max(candidate.worth for candidate in found if candidate.instance == "x")
    pairs = {tuple(member.master_to for member in pair.members): pair
             for pair in pairs_of(PairSearch(search).candidates(found))}

    # with AND5x2 the chain gains 5.07 ps, less than 1 ps over the single that master_change gives x
    chain = Chain(search.predictor, "d", "x", "x/Y", "A", "A")
    joint = chain.estimate("AND3x2" + SL, "AND5x2" + SL, SLOW).candidate(move="pair")
    assert joint.setup_delta["func/slow"]["x/Y"] == pytest.approx(5.07 * PS, abs=0.05 * PS)
    assert best_single < 5.07 * PS < best_single + 1 * PS
    assert ("AND3x2" + SL, "AND5x2" + SL) not in pairs

    pair = pairs[("AND3x4" + SL, "AND5x2" + SL)]
    assert pair.worth > best_single + 1 * PS
    assert pair.area_delta == pytest.approx(sum(member.area_delta for member in pair.members))
    assert [(member.instance, member.move) for member in pair.members] == [("d", "resize"), ("x", "resize")]
    assert pair.nets >= {"np", "nd", "nx"}


def test_the_loss_on_the_other_load_of_the_driver_is_recorded_and_refused(slvt):
    # d takes 0.48 fF more from AND5x2 and loses about 2 ps towards x2
    design = chain_design(slvt, "AND2x2", "AND3x1", "AND5x1")
    chain = Chain(predictor_of(design), "d", "x", "x/Y", "A", "A")
    joint = chain.estimate("AND3x2" + SL, "AND5x2" + SL, SLOW).candidate(move="pair")
    assert joint.setup_delta["func/slow"]["x2"] == pytest.approx(-1.95 * PS, abs=0.25 * PS)

    def admitted(x2_slack_ps):
        graph = chain_graph(design, x2_slack_ps=x2_slack_ps)
        found = setup_candidates(graph, arc_worth(graph), predictor_of(design), RoomLedger(graph))
        return [pair for pair in pairs_of(found) if pair.members[0].master_to == "AND3x4" + SL]

    assert admitted(10.0)
    assert admitted(1.0) == []


def test_no_pair_is_searched_where_a_single_gains_enough_or_past_the_cap(slvt):
    design = chain_design(slvt, "AND2x2", "AND3x1", "AND5x1")
    graph = chain_graph(design)
    search = SetupSearch(graph, arc_worth(graph), predictor_of(design), RoomLedger(graph))
    found = search.candidates()
    assert sorted(load for _, _, load in PairSearch(search).arcs(found)) == ["d", "x"]
    assert len(PairSearch(search, arcs=1).arcs(found)) == 1
    counts = {}
    setup_candidates(graph, arc_worth(graph), predictor_of(design), RoomLedger(graph), pair_counts=counts)
    # four pairs at d, and two at x because AND5x1 has one larger size
    assert counts["arcs"] == 2 and counts["pairs"] == 6
    assert counts["pairs"] >= counts["electrical"] + counts["margin"] + counts["room"]
    assert PairSearch(search, share=0.0).arcs(found) == []


class TableDesign(ChainDesign):
    """A view that answers slews and wire capacitances in tables, and keeps the single questions."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.tables = []
        self.singles = []

    def input_slew_table(self, pins):
        self.tables.append(sorted(pins))
        return {"slow": {pin: ChainDesign.input_slew(self, pin, "slow") for pin in pins}}

    def wire_cap_table(self, nets):
        self.tables.append(sorted(nets))
        return {"slow": {net: ChainDesign.wire_cap(self, net, "slow") for net in nets}}

    def input_slew(self, pin, corner):
        self.singles.append(pin)
        return super().input_slew(pin, corner)

    def wire_cap(self, net, corner):
        self.singles.append(net)
        return super().wire_cap(net, corner)


def test_the_pair_search_asks_for_the_drivers_neighbourhood_in_one_call(slvt):
    # d's other load is a cell g, and only x's arcs are in the graph
    design = TableDesign(slvt, {"out": 1.1 * FF, "ng_out": 0.6 * FF}, {})
    for name, master in (("p", "AND2x2"), ("d", "AND3x1"), ("x", "AND5x1"), ("g", "AND2x2")):
        design.add(name, master + SL)
    design.connect("np", "p/Y", ["d/A"])
    design.connect("nd", "d/Y", ["x/A", "g/A"])
    design.connect("nx", "x/Y", ["out"])
    design.connect("ng", "g/Y", ["ng_out"])
    path = ["d/Y", "x/A", "x/Y", "out"]
    graph = timing_graph(SLOW, list(zip(path, path[1:])), setup={pin: [-20.0] for pin in path},
                         hold={pin: [100.0] for pin in path}, endpoints=["out"])
    search = SetupSearch(graph, arc_worth(graph), predictor_of(design), RoomLedger(graph))
    found = search.candidates()
    asked = len(design.tables)
    design.singles.clear()
    assert pairs_of(PairSearch(search).candidates(found))
    assert {"p/A", "p/B", "g/A"} <= set(sum(design.tables[asked:], []))
    assert {"np", "ng"} <= set(sum(design.tables[asked:], []))
    assert design.singles == []


def test_a_register_is_never_the_driver_of_a_pair(slvt, asap7_nldm):
    library = Library.load(sorted(str(path) for path in asap7_nldm.glob("asap7sc7p5t_SIMPLE_SLVT_SS_*"))
                           + sorted(str(path) for path in asap7_nldm.glob("asap7sc7p5t_SEQ_SLVT_SS_*")))
    design = ChainDesign({"slow": library}, {"out": 1.1 * FF}, {})
    design.add("d", "DFFHQNx1" + SL, (0, 0))
    design.add("x", "AND5x1" + SL, (2, 0))
    design.connect("nd", "d/QN", ["x/A"])
    design.connect("nx", "x/Y", ["out"])
    path = ["d/CLK", "d/QN", "x/A", "x/Y", "out"]
    graph = timing_graph(SLOW, list(zip(path, path[1:])), setup={pin: [-20.0] for pin in path},
                         hold={pin: [100.0] for pin in path}, endpoints=["out"])
    search = SetupSearch(graph, arc_worth(graph), predictor_of(design), RoomLedger(graph))
    assert PairSearch(search).arcs(search.candidates()) == []


# room

def halves(loss_ps):
    losses = {"func/fast": {"ff/D": -loss_ps * PS}}
    first = Candidate(move="resize", instance="d", master_from="A_R", master_to="B_R", pins=("d/Y",),
                      nets=frozenset({"nd", "na"}), hold_delta=losses, purpose="setup")
    second = Candidate(move="resize", instance="x", master_from="C_R", master_to="D_R", pins=("x/Y",),
                       nets=frozenset({"nd", "nx"}), hold_delta=losses, purpose="setup")
    return Candidate(move="pair", instance="x", pins=("x/Y", "d/Y"), nets=frozenset({"na", "nd", "nx"}),
                     hold_delta={"func/fast": {"ff/D": -2 * loss_ps * PS}}, purpose="setup",
                     members=(first, second))


def hold_room():
    graph = timing_graph(scenes(), [("d/Y", "x/A"), ("x/A", "x/Y"), ("x/Y", "ff/D")],
                         setup={pin: [50.0, 50.0] for pin in ("d/Y", "x/A", "x/Y", "ff/D")},
                         hold={pin: [40.0, 19.0] for pin in ("d/Y", "x/A", "x/Y", "ff/D")}, endpoints=["ff/D"])
    return RoomLedger(graph, 5 * PS, 15.1 * PS)


def test_the_halves_of_a_pair_cannot_spend_the_same_hold_room():
    # 19 ps of fast hold room and a 15.1 ps margin take one loss of 2.5 ps, not two
    pair = halves(2.5)
    room = hold_room()
    assert all(room.check(member) is None for member in pair.members)
    refusal = room_refusal(room, pair)
    assert refusal is not None and refusal.reason == "hold_room" and refusal.pin == "ff/D"
    assert refusal.value == pytest.approx(14.0 * PS)
    batch = form_batch([pair], room=room)
    assert batch.accepted == [] and batch.refused[0][1].reason == "hold_room"
    assert room.hold_room("ff/D", "func/fast") == pytest.approx(19.0 * PS)


def test_an_accepted_pair_charges_both_halves():
    room = hold_room()
    batch = form_batch([halves(1.5)], room=room)
    assert len(batch.accepted) == 1
    assert room.hold_room("ff/D", "func/fast") == pytest.approx(16.0 * PS)


def test_a_pair_and_a_single_on_one_of_its_cells_never_share_a_batch():
    pair = halves(0.0)
    single = Candidate(move="resize", instance="d", pins=("d/Y",), nets=frozenset({"na", "nd"}), purpose="setup")
    other = halves(0.0)
    batch = form_batch([pair, single, other])
    assert batch.accepted == [pair]
    assert [candidate for candidate, _ in batch.refused] == [single, other]


# the run's bookkeeping

def test_a_pair_and_its_singles_bar_each_other_only_by_their_own_identity():
    pair = halves(0.0)
    rejected = {run._identity(pair)}
    assert run._identity(pair.members[0]) not in rejected
    assert run._identity(pair.members[1]) not in rejected
    assert run._identity(halves(0.0)) in rejected
    assert run._identity(pair) not in {run._identity(member) for member in pair.members}


def test_the_last_commit_takes_a_pair_only_when_both_halves_are_resizes_or_vt_swaps():
    pair = halves(0.0)
    swaps = Candidate(move="pair", members=tuple(Candidate(move="vt_swap", instance=member.instance)
                                                  for member in pair.members))
    mixed = Candidate(move="pair", members=(swaps.members[0], pair.members[1]))
    cloned = Candidate(move="pair", members=(swaps.members[0], Candidate(move="clone", instance="c")))
    assert run._no_reroute([pair, swaps, mixed, cloned], "setup") == [pair, swaps, mixed]


class StubSession:
    def __init__(self, fail_at=None):
        self.applied = []
        self.undone = []
        self.fail_at = fail_at
        self._cache = {}
        self.site_map = "map"
        self.updates = 0

    def apply(self, candidate, index, commit=0):
        if candidate.move == "pair":
            return Session.apply(self, candidate, index, commit)
        if index == self.fail_at:
            raise ValueError(f"{candidate.instance} is not {candidate.master_from}")
        self.applied.append((index, candidate.instance))
        return Edit(index, commit, candidate)

    def undo(self, edit):
        if edit.candidate.move == "pair":
            return Session.undo(self, edit)
        self.undone.append((edit.index, edit.candidate.instance))

    def update(self):
        self.updates += 1

    def instance_pins(self, instance):
        return {f"{instance}/A", f"{instance}/Y"}


def test_the_session_makes_a_pair_as_two_changes_at_consecutive_indices_and_undoes_both():
    session = StubSession()
    edit = session.apply(halves(0.0), 7, 1)
    assert session.applied == [(7, "d"), (8, "x")]
    session.undo(edit)
    assert session.undone == [(8, "x"), (7, "d")]


def test_a_pair_whose_second_half_no_longer_applies_leaves_nothing_made():
    session = StubSession(fail_at=8)
    with pytest.raises(ValueError):
        session.apply(halves(0.0), 7, 1)
    assert session.applied == [(7, "d")]
    assert session.undone == [(7, "d")]


def test_a_pair_with_an_unplaced_cell_is_dropped_whole():
    repair = run.Repair.__new__(run.Repair)
    repair.session = StubSession()
    refunds = []
    repair.engine = types.SimpleNamespace(refund=refunds.append)
    repair.undone = {}
    pair_edit = repair.session.apply(halves(0.0), 3, 1)
    single = Edit(5, 1, Candidate(move="resize", instance="u9", master_from="A_R", master_to="B_R"))
    repair.edits = [pair_edit, single]
    kept = repair.drop_unplaced([pair_edit, single], {"d"})
    assert kept == [single] and repair.edits == [single]
    assert repair.session.undone == [(4, "x"), (3, "d")]
    assert refunds == [pair_edit.candidate]
    assert repair.undone == {"no_legal_site": 1}


def test_a_pair_is_watched_and_marked_sped_up_at_both_cells():
    pair = halves(0.0)
    pins = run._neighbourhood(pair, StubSession())
    assert {"d/A", "d/Y", "x/A", "x/Y"} <= pins
    engine = run.Engine.__new__(run.Engine)
    engine.sped_up = {}
    engine.predictor = types.SimpleNamespace(forget=lambda: None)
    engine.applied([Edit(3, 1, pair)])
    assert engine.sped_up == {"d": "A_R", "x": "C_R"}


# change list and replay

def pair_edit():
    first = Candidate(move="vt_swap", instance="u_core/_100_", master_from="NAND2x1_ASAP7_75t_R",
                      master_to="NAND2x1_ASAP7_75t_SL")
    second = Candidate(move="resize", instance="u_core/_201_", master_from="NAND2x1_ASAP7_75t_R",
                       master_to="NAND2x2_ASAP7_75t_R")
    return Edit(4, 2, Candidate(move="pair", instance="u_core/_201_", members=(first, second)))


LINES = ["eco_vt_swap 4 u_core/_100_ NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_SL",
         "eco_resize 5 u_core/_201_ NAND2x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R 10584 43200 R0"]


def test_a_pair_is_written_as_two_lines_of_one_commit_and_read_back_as_two_edits(tmp_path):
    path = tmp_path / "changes.tcl"
    earlier = Edit(3, 1, Candidate(move="vt_swap", instance="u_core/_202_", master_from="NAND2x1_ASAP7_75t_R",
                                   master_to="NAND2x1_ASAP7_75t_L"))
    write_change_list(str(path), [earlier, pair_edit()], "core", 1000,
                      placements={(5, "u_core/_201_"): (10584, 43200, "R0"), "u_core/_201_": (1, 2, "R0")},
                      commits=2)
    lines = [" ".join(line.split()) for line in path.read_text().splitlines() if not line.startswith("#")]
    assert lines[2:4] == LINES and lines[4] == "eco_commit 2"

    parsed = parse_change_list(path.read_text())
    edits = parsed.commits[1]
    assert [(edit.index, edit.commit, edit.candidate.move) for edit in edits] == [(4, 2, "vt_swap"),
                                                                                  (5, 2, "resize")]
    assert [edit.candidate.master_to for edit in edits] == ["NAND2x1_ASAP7_75t_SL", "NAND2x2_ASAP7_75t_R"]
    assert tuple(edits[1].candidate.location) == (10584, 43200, "R0")


def test_a_pair_without_two_master_changes_is_not_written(tmp_path):
    edit = pair_edit()
    edit.candidate.members = edit.candidate.members[:1]
    with pytest.raises(ValueError):
        write_change_list(str(tmp_path / "changes.tcl"), [edit], "core", 1000, commits=2)
    with pytest.raises(ValueError):
        member_edits(Edit(1, 1, Candidate(move="pair", members=(Candidate(move="insert"), Candidate(move="resize")))))


class Swappable(Instance):
    def swapMaster(self, master):
        self.master = master
        return True


class SizedMaster(Master):
    def __init__(self, name, width):
        super().__init__(name, ["A", "B"], "Y")
        self.width = width

    def getWidth(self):
        return self.width

    def getHeight(self):
        return 270


def replay_block():
    database = Database([SizedMaster("NAND2x1_ASAP7_75t_R", 324), SizedMaster("NAND2x1_ASAP7_75t_SL", 324),
                         SizedMaster("NAND2x2_ASAP7_75t_R", 540)])
    block = Block(database)
    for name in ("u_core/_100_", "u_core/_201_"):
        block.insts[name] = Swappable(block, database.findMaster("NAND2x1_ASAP7_75t_R"), name)
    for pin, net in (("u_core/_100_/A", "a"), ("u_core/_100_/Y", "n88"), ("u_core/_201_/A", "n88"),
                     ("u_core/_201_/Y", "y")):
        instance, name = pin.rsplit("/", 1)
        found = block.findNet(net) or create_net(block, net)
        block.findInst(instance).findITerm(name).connect(found)
    return block


@pytest.mark.parametrize("pins_match", [True, False], ids=["flavours with the same pins", "flavours with other pins"])
def test_a_replayed_pair_gives_the_runs_masters_and_the_same_cells_to_place(opendb, monkeypatch, tmp_path, pins_match):
    # the run's own physical commit sees the pair edit, the replay its two lines
    monkeypatch.setattr(opendb, "same_pins", lambda first, second: pins_match and first.getWidth() == second.getWidth())
    run_block = replay_block()
    edit = pair_edit()
    for member in edit.candidate.members:
        run_block.findInst(member.instance).swapMaster(run_block.getDb().findMaster(member.master_to))
    from_run = opendb.touched_by(run_block, [edit])

    path = tmp_path / "changes.tcl"
    write_change_list(str(path), [edit], "core", 1000, placements={(5, "u_core/_201_"): (10584, 43200, "R0")},
                      commits=2)
    replayed = replay_block()
    for item in parse_change_list(path.read_text()).commits[1]:
        apply_edit(replayed, item)
    from_replay = opendb.touched_by(replayed, parse_change_list(path.read_text()).commits[1])

    masters = {name: inst.getMaster().getName() for name, inst in run_block.insts.items()}
    assert {name: inst.getMaster().getName() for name, inst in replayed.insts.items()} == masters
    assert masters == {"u_core/_100_": "NAND2x1_ASAP7_75t_SL", "u_core/_201_": "NAND2x2_ASAP7_75t_R"}
    assert (from_run.resized, from_run.kept, from_run.nets) == (from_replay.resized, from_replay.kept,
                                                                from_replay.nets)
    # a Vt swap whose flavours differ in pins is placed like a resize, by the rule for single swaps
    assert from_run.resized == ({"u_core/_201_"} if pins_match else {"u_core/_100_", "u_core/_201_"})
    assert tuple(replayed.findInst("u_core/_201_").getLocation()) == (10584, 43200)
