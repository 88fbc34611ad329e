import json

import pytest

from delphinium_eco import report
from delphinium_eco.model import EXCUSING_REASONS, OPEN_REASONS, Violation

# one proof of each kind, as the Remaining violations table asks for them
PROOFS = {
    "protected": {"pins": ["u_clk/mux/S"], "why": {"u_clk/mux/S": "clock network"}},
    "constraint": {"constraint": "port-to-port hold with no cell between", "path": ["in_a", "out_b"]},
    "no_site": {"searched_radius_um": 48.0, "bound": "setup room left after the cell"},
    "no_setup_room": {"points": [{"pin": "u3/A", "setup_room_ps": 4.0, "hold_need_ps": {"fast": 12.0}}],
                      "splits": [{"pins": ["u3/A", "u4/A"], "failure": "setup_room"}]},
    "area_budget": {"budget_um2": 112.0, "spent_um2": 112.0},
    "no_candidate": {"refused": ["upsizes: nothing meets the limits at every corner"]},
    "reroute_drift": {"commit": 2, "predicted_ns": 0.003},
}
EXCUSING = ("protected", "constraint", "no_site", "no_setup_room")
OPEN = ("area_budget", "no_candidate", "reroute_drift")


def status(rows):
    built = report.build(scenes=["func/slow", "func/fast"], before={}, after={}, area={}, edits={},
                         commits=[], chosen={}, remaining=rows, times={})
    return built["status"]


def row(kind, reason, proof=None):
    return Violation(kind, "func/fast", "u_core/r7/D", -0.004, reason, PROOFS[reason] if proof is None else proof)


def test_reason_table_matches_the_model():
    assert set(EXCUSING_REASONS) == set(EXCUSING)
    assert set(OPEN_REASONS) == set(OPEN)


@pytest.mark.parametrize("reason", EXCUSING)
@pytest.mark.parametrize("kind", ("hold", "slew", "cap"))
def test_excusing_reason_with_its_proof_leaves_the_run_clean(kind, reason):
    assert status([row(kind, reason)]) == "clean"


@pytest.mark.parametrize("reason", OPEN)
@pytest.mark.parametrize("kind", ("hold", "slew", "cap"))
def test_other_reason_leaves_a_bar1_violation_open(kind, reason):
    assert status([row(kind, reason)]) == "open"


def test_bar1_violation_without_a_reason_is_open():
    assert status([Violation("hold", "func/fast", "u_core/r7/D", -0.004, "", {})]) == "open"


@pytest.mark.parametrize("reason", EXCUSING)
def test_excusing_reason_without_proof_is_open(reason):
    assert status([row("hold", reason, proof={})]) == "open"


def test_one_open_row_among_excused_rows_makes_the_run_open():
    rows = [row("hold", reason) for reason in EXCUSING] + [row("slew", "area_budget")]
    assert status(rows) == "open"


def test_setup_rows_do_not_open_the_run():
    rows = [row("setup", reason) for reason in OPEN]
    assert status(rows) == "clean"


def test_remaining_rows_carry_every_column(tmp_path):
    built = report.build(scenes=["func/fast"], before={}, after={}, area={}, edits={}, commits=[], chosen={},
                         remaining=[row("hold", "no_setup_room")], times={})
    report.write(str(tmp_path), built)
    loaded = report.load(str(tmp_path))
    assert loaded["remaining"] == [{"kind": "hold", "scene": "func/fast", "object": "u_core/r7/D",
                                    "value": -0.004, "unit": "ns", "reason": "no_setup_room",
                                    "proof": PROOFS["no_setup_room"]}]
    assert loaded["status"] == "clean"


@pytest.mark.parametrize("kind, value, unit", [("setup", -0.012, "ns"), ("hold", -0.004, "ns"), ("slew", 0.031, "ns"),
                                               ("cap", 0.0021, "pF"), ("fanout", 3, "loads")])
def test_each_row_gives_the_unit_of_its_value(kind, value, unit):
    built = report.build(scenes=["func/fast"], before={}, after={}, area={}, edits={}, commits=[], chosen={},
                         remaining=[Violation(kind, "func/fast", "u_core/u9/Y", value, "no_candidate", {})], times={})
    assert (built["remaining"][0]["value"], built["remaining"][0]["unit"]) == (value, unit)
    assert "value_ns" not in built["remaining"][0]
    assert f" {unit} " in report.summary(built)


def test_a_report_of_version_1_reads_with_units(tmp_path):
    rows = [{"kind": "cap", "scene": "func/slow", "object": "u4/Y", "value_ns": 0.0021, "reason": "protected",
             "proof": PROOFS["protected"]},
            {"kind": "fanout", "scene": "func/slow", "object": "u5/Y", "value_ns": 2, "reason": "no_candidate",
             "proof": {}}]
    (tmp_path / "report.json").write_text(json.dumps({"version": 1, "status": "clean", "scenes": {}, "remaining": rows}))
    loaded = report.load(str(tmp_path))
    assert [(row["value"], row["unit"]) for row in loaded["remaining"]] == [(0.0021, "pF"), (2, "loads")]
    assert list(loaded["remaining"][0]) == ["kind", "scene", "object", "value", "unit", "reason", "proof"]
    assert "0.0021 pF" in report.summary(loaded)


def test_a_report_of_an_unknown_version_is_refused(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"version": 3, "status": "clean", "scenes": {}, "remaining": []}))
    with pytest.raises(report.ReportError, match="version 3"):
        report.load(str(tmp_path))


def replay_report(edits):
    return report.build(scenes=["func/slow"], before={}, after={}, area={}, edits=edits,
                        commits=[{"commit": 1, "edits": edits["total"], "rerouted_nets": 40}],
                        chosen={"commit": 1, "why": "replay of run/changes.tcl"}, remaining=[], times={})


def test_a_replay_summary_gives_the_edits_replayed():
    lines = report.summary(replay_report({"total": 412, "reroute_only": False, "listed": 412})).splitlines()
    assert "edits   412 replayed from the change list" in lines


def test_a_reroute_only_summary_says_that_no_edit_was_made():
    lines = report.summary(replay_report({"total": 0, "reroute_only": True, "listed": 412})).splitlines()
    assert "edits   none made, reroute only: the nets of the list's 412 edits were rerouted" in lines


def test_an_older_replay_report_still_gives_its_edits():
    lines = report.summary(replay_report({"total": 57, "reroute_only": False})).splitlines()
    assert "edits   57 replayed from the change list" in lines
