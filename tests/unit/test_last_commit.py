from delphinium_eco import run
from delphinium_eco.model import Candidate


def moves(candidates):
    return sorted(candidate.move for candidate in candidates)


def test_the_last_commit_keeps_delay_cells_for_hold_where_rvt_has_no_slower_flavour():
    hold = [Candidate("vt_swap", instance="u1", master_from="BUFx2_ASAP7_75t_L", master_to="BUFx2_ASAP7_75t_R"),
            Candidate("insert", net="n1", loads=("u2/A",), master_to="BUFx2_ASAP7_75t_R", chain=3)]
    assert moves(run._no_reroute(hold, "hold")) == ["insert", "vt_swap"]


def test_a_drift_commit_sizes_setup_paths_and_mends_electrical_misses_with_drivers_and_buffers():
    others = [Candidate("vt_swap", instance="u1"), Candidate("resize", instance="u2"),
              Candidate("insert", net="n1"), Candidate("clone", instance="u3"),
              Candidate("pin_swap", instance="u4", pins=("A", "B"))]
    assert moves(run._no_reroute(others, "setup")) == ["resize", "vt_swap"]
    assert moves(run._no_reroute(others, "electrical")) == ["insert", "resize", "vt_swap"]


def test_a_drift_commit_excuses_no_hold_miss_for_want_of_setup_room():
    from delphinium_eco.model import Violation
    blocked = Violation("hold", "func/fast", "ff/D", -0.003, "no_setup_room", {"points": []})
    verdict = run._drift_verdict(blocked)
    assert verdict.reason == "no_candidate" and "drift_commit" in verdict.proof
    sited = Violation("hold", "func/fast", "ff/D", -0.003, "no_site", {})
    assert run._drift_verdict(sited) is sited


def test_a_drift_commit_offers_the_hold_search_only_swap_backs_between_flavours():
    from delphinium_eco.estimate import Policy
    policy = Policy(vt_groups=(("_R", "_L", "_SL"),))
    assert run._same_stem(policy, "BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R")
    assert not run._same_stem(policy, "BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R")
