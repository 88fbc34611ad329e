import types

import pytest

from delphinium_eco import run
from delphinium_eco.model import Candidate, Edit

SMALL = "sg13g2_buf_8"
LARGE = "sg13g2_buf_16"


class UndoSession:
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
    repair.session = UndoSession()
    repair.refunded = []
    repair.engine = types.SimpleNamespace(refund=repair.refunded.append)
    repair.undone = {}
    repair.edits = list(edits)
    return repair


def remaster(index, instance, move="resize", master_from=SMALL, master_to=LARGE):
    return Edit(index, 1, Candidate(move=move, instance=instance, master_from=master_from, master_to=master_to,
                                    nets=frozenset({f"{instance}_out"})))


def clone(index, instance, master, loads):
    candidate = Candidate(move="clone", instance=instance, master_from=master, master_to=master,
                          net=f"{instance}_out", loads=tuple(loads), pins=(f"{instance}/X",) + tuple(loads),
                          location=(40.0 + index, 7.56), nets=frozenset({f"{instance}_out"}))
    return Edit(index, 1, candidate, new_instance=f"eco_clone_{index}", new_net=f"eco_net_{index}")


def insert(index, net, loads):
    candidate = Candidate(move="insert", net=net, loads=tuple(loads), master_to=SMALL, location=(20.0 + index, 3.78),
                          nets=frozenset({net}))
    return Edit(index, 1, candidate, new_instance=f"eco_buf_{index}", new_net=f"eco_net_{index}")


def pair(index, first, second):
    return Edit(index, 1, Candidate(move="pair", instance=second.instance, members=(first, second)))


def half(move, instance, master_from, master_to):
    return Candidate(move=move, instance=instance, master_from=master_from, master_to=master_to)


def orders(edits):
    return [list(edits), list(reversed(edits))]


def indices(edits):
    return sorted(edit.index for edit in edits)


# grown cell with no legal site

@pytest.mark.parametrize("order", [0, 1])
@pytest.mark.parametrize("move, master_to", [("resize", LARGE), ("vt_swap", "BUFx8_ASAP7_75t_L")])
def test_a_clone_of_a_cell_whose_dropped_edit_changed_its_master_is_dropped_too(order, move, master_to):
    grown = remaster(1, "fanout21954", move=move, master_to=master_to)
    copy = clone(2, "fanout21954", master_to, ["_1204_/A", "_1311_/B"])
    listed = orders([grown, copy])[order]
    repair = retry(listed)

    kept = repair.drop_unplaced(listed, {"fanout21954"})

    assert repair.session.undone == [2, 1]
    assert repair.refunded == [copy.candidate, grown.candidate]
    assert repair.undone == {"no_legal_site": 2}
    assert kept == [] and repair.edits == []
    assert repair.session.site_map is None and repair.session.updates == 1


@pytest.mark.parametrize("order", [0, 1])
def test_a_clone_made_before_the_dropped_resize_is_kept(order):
    copy = clone(1, "fanout21954", SMALL, ["_1204_/A"])
    grown = remaster(2, "fanout21954")
    unrelated = remaster(3, "_0871_")
    listed = orders([copy, grown, unrelated])[order]
    repair = retry(listed)

    kept = repair.drop_unplaced(listed, {"fanout21954"})

    assert repair.session.undone == [2]
    assert repair.refunded == [grown.candidate]
    assert repair.undone == {"no_legal_site": 1}
    assert indices(kept) == [1, 3]
    assert indices(repair.edits) == [1, 3]


@pytest.mark.parametrize("order", [0, 1])
def test_a_clone_of_a_cell_whose_resize_is_kept_stays(order):
    sized = remaster(1, "fanout21954")
    grown = remaster(2, "_0871_")
    copy = clone(3, "fanout21954", LARGE, ["_1204_/A"])
    plain = clone(4, "_0990_", SMALL, ["_1311_/B"])
    listed = orders([sized, grown, copy, plain])[order]
    repair = retry(listed)

    kept = repair.drop_unplaced(listed, {"_0871_"})

    assert repair.session.undone == [2]
    assert repair.undone == {"no_legal_site": 1}
    assert indices(kept) == [1, 3, 4]


# joint sizing

@pytest.mark.parametrize("order", [0, 1])
def test_a_vt_swap_half_of_a_dropped_pair_drops_a_later_clone_of_its_cell(order):
    early = clone(1, "_0512_", "sg13g2_nand2_1", ["_0600_/A"])
    joint = pair(2, half("vt_swap", "_0512_", "NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_L"),
                 half("resize", "_0513_", "sg13g2_inv_1", "sg13g2_inv_4"))
    driver_copy = clone(4, "_0512_", "NAND2x1_ASAP7_75t_L", ["_0601_/A"])
    load_copy = clone(5, "_0513_", "sg13g2_inv_4", ["_0602_/A"])
    other = clone(6, "_0514_", "sg13g2_inv_1", ["_0603_/A"])
    listed = orders([early, joint, driver_copy, load_copy, other])[order]
    repair = retry(listed)

    kept = repair.drop_unplaced(listed, {"_0513_"})

    assert repair.session.undone == [5, 4, 2]
    assert repair.refunded == [load_copy.candidate, driver_copy.candidate, joint.candidate]
    assert repair.undone == {"no_legal_site": 3}
    assert indices(kept) == [1, 6]


# growth through dropped clones

@pytest.mark.parametrize("order", [0, 1])
def test_the_edits_on_what_a_dropped_clone_made_go_with_it(order):
    grown = remaster(1, "fanout21954")
    copy = clone(2, "fanout21954", LARGE, ["_1204_/A", "_1311_/B"])
    sized_copy = remaster(3, "eco_clone_2", master_from=LARGE, master_to="sg13g2_buf_4")
    buffered = insert(4, "eco_net_2", ["_1311_/B"])
    second_copy = clone(5, "eco_clone_2", "sg13g2_buf_4", ["_1204_/A"])
    on_buffer = remaster(6, "eco_buf_4", master_from=SMALL, master_to=LARGE)
    unrelated = remaster(7, "_0871_")
    listed = orders([grown, copy, sized_copy, buffered, second_copy, on_buffer, unrelated])[order]
    repair = retry(listed)

    kept = repair.drop_unplaced(listed, {"fanout21954"})

    assert repair.session.undone == [6, 5, 4, 3, 2, 1]
    assert repair.undone == {"no_legal_site": 6}
    assert indices(kept) == [7]
    assert indices(repair.edits) == [7]


@pytest.mark.parametrize("order", [0, 1])
def test_a_pair_dropped_for_a_made_cell_drops_a_later_clone_of_its_other_half(order):
    buffered = insert(1, "n300", ["_0513_/A", "_0514_/A"])
    sized = remaster(2, "_0700_")
    joint = pair(3, half("resize", "eco_buf_1", SMALL, LARGE), half("resize", "_0700_", LARGE, "sg13g2_buf_2"))
    copy = clone(5, "_0700_", "sg13g2_buf_2", ["_0701_/A"])
    on_copy = insert(6, "eco_net_5", ["_0701_/A"])
    unrelated = clone(7, "_0990_", SMALL, ["_1311_/B"])
    listed = orders([buffered, sized, joint, copy, on_copy, unrelated])[order]
    repair = retry(listed)

    kept = repair.drop_unplaced(listed, {"eco_buf_1"})

    assert repair.session.undone == [6, 5, 3, 1]
    assert repair.undone == {"no_legal_site": 4}
    assert indices(kept) == [2, 7]


# cells that no edit placed

def test_a_failing_cell_that_no_edit_placed_fails_the_commit():
    listed = [remaster(1, "fanout21954"), clone(2, "fanout21954", LARGE, ["_1204_/A"])]
    repair = retry(listed)

    with pytest.raises(run.CommitFailed):
        repair.drop_unplaced(listed, {"_0871_"})

    assert repair.session.undone == [] and repair.refunded == []
    assert repair.undone == {} and len(repair.edits) == 2
