from delphinium_eco import run
from delphinium_eco.model import Candidate


def moves(candidates):
    return sorted(candidate.move for candidate in candidates)


def test_the_last_commit_keeps_delay_cells_for_hold_where_rvt_has_no_slower_flavour():
    hold = [Candidate("vt_swap", instance="u1", master_from="BUFx2_ASAP7_75t_L", master_to="BUFx2_ASAP7_75t_R"),
            Candidate("insert", net="n1", loads=("u2/A",), master_to="BUFx2_ASAP7_75t_R", chain=3)]
    assert moves(run._no_reroute(hold, "hold")) == ["insert", "vt_swap"]


def test_the_last_commit_leaves_setup_and_electrical_to_moves_that_need_no_reroute():
    others = [Candidate("vt_swap", instance="u1"), Candidate("resize", instance="u2"),
              Candidate("insert", net="n1"), Candidate("clone", instance="u3"),
              Candidate("pin_swap", instance="u4", pins=("A", "B"))]
    assert moves(run._no_reroute(others, "setup")) == ["vt_swap"]
    assert moves(run._no_reroute(others, "electrical")) == ["vt_swap"]
