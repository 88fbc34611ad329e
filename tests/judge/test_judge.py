import importlib.util
import json
import subprocess
import sys
import tempfile
import tomllib
import unittest
from pathlib import Path

JUDGE = Path(__file__).resolve().parents[2] / "signoff" / "judge.py"
MODES = ("func", "alt")
CORNERS = {"SS": "slow", "FF": "fast"}

# setup wns and tns of each slow scene, and hold misses at func/FF
FIGURES = {
    "start": {"func": (-0.050, -2.0), "alt": (-0.040, -1.0), "hold": 2, "area": 100.0},
    "reference": {"func": (-0.052, -2.1), "alt": (-0.040, -1.1), "hold": 2, "area": 100.0},
    "result": {"func": (-0.030, -0.5), "alt": (-0.035, -0.2), "hold": 1, "area": 102.0},
}


# a hold fix at each point needs more slow-corner delay, with the 5 ps default margin, than the room there
ROOM_PROOF = {
    "points": [{"pin": "u6/Y", "setup_room_ps": 8.0, "hold_need_ps": {"fast": 4.0}, "smallest_delay_ps": {"fast": 4.1},
                "failure": "setup_room", "slow_delay_ps": 6.5},
               {"pin": "r1/D", "setup_room_ps": 3.0, "hold_need_ps": {"fast": 4.0}, "smallest_delay_ps": {"fast": 4.1},
                "failure": "setup_room", "slow_delay_ps": 6.2}],
    "splits": [{"pins": ["u6/Y", "r1/D"], "rooms_ps": [3.0, -2.0], "failure": "setup_room"}],
    "offered_to_setup": {"points": [], "candidates": 0, "setup_edits": 0, "pass": 1},
}
SITE_PROOF = {
    "points": [{"pin": "u6/Y", "setup_room_ps": 30.0, "hold_need_ps": {"fast": 4.0}, "searched_radius_um": 48.3,
                "bound": "a detour wire longer than twice 48.3 um takes more than the 18.5 ps of setup room left after the cell",
                "shift": {"radius_um": 20.0, "bound_um": 5.0, "most_cells": 3, "by_width": {"2": {"rows": 4, "windows": 0}}},
                "failure": "no_site"},
               {"pin": "r1/D", "setup_room_ps": 3.0, "hold_need_ps": {"fast": 4.0}, "failure": "setup_room",
                "slow_delay_ps": 6.2}],
    "splits": [],
}
# r0 launches into r1 through u6, u6 also drives u7, and u9 drives the output port
NETLIST = """module block (clk, in_a, out_b);
 input clk;
 input in_a;
 output out_b;
 wire n1;
 wire n2;
 wire n3;
 DFFHQNx1_R r0 (.CLK(clk), .QN(n1));
 BUFx2_R u6 (.A(n1), .Y(n2));
 DFFHQNx1_R r1 (.CLK(clk), .D(n2), .QN());
 NAND2x1_R u7 (.A(n2), .B(in_a), .Y(n3));
 BUFx2_R u9 (.A(n3), .Y(out_b));
endmodule
"""


def slack_text(value, misses, total):
    text = f"{value:.5g} ns (at least 0), r0/CLK to r1/D"
    return text + (f"; {misses} of 40 endpoints miss, by {total:.4g} ns in all" if misses else "")


def item(name, ok, text):
    return {"name": name, "status": "pass" if ok else "fail", "text": text}


def stage_report(stage):
    numbers = FIGURES[stage]
    figures = {"cell_area_um2": numbers["area"]}
    slack, electrical, corners = [], [], []
    for corner, role in CORNERS.items():
        corners.append(item(f"files/{corner}", True, f"0 files don't suit a {role} corner with max RC (*.spef_extractor rules never do)"))
        for mode in MODES:
            scene = f"{mode}/{corner}"
            setup = numbers[mode] if role == "slow" else (0.120, 0.0)
            hold_misses = numbers["hold"] if scene == "func/FF" else 0
            hold = -0.004 if hold_misses else 0.010
            figures[f"setup_slack_{mode}_{corner}_ns"] = setup[0]
            figures[f"hold_slack_{mode}_{corner}_ns"] = hold
            slack.append(item(f"setup/{scene}", setup[0] >= 0, slack_text(setup[0], 5 if setup[0] < 0 else 0, setup[1])))
            slack.append(item(f"hold/{scene}", hold >= 0, slack_text(hold, hold_misses, hold * hold_misses)))
            electrical.append(item(f"slew/{scene}", True, "0 pins over; worst u1/Y 0.05 ns (at most 0.32)"))
            electrical.append(item(f"capacitance/{scene}", True, "0 pins over; worst u1/Y 2.1 fF (at most 23)"))

    def check(items, extra=None):
        failed = any(one["status"] != "pass" for one in items)
        return {"status": "fail" if failed else "pass", "seconds": 1.0, "items": items, "figures": {}, "notes": []} | (extra or {})

    checks = {
        "corners": check(corners),
        "slack": check(slack),
        "electrical": check(electrical),
        "routing": check([item("rules", True, "0 violations"), item("opens", True, "0 opens")]),
        "placement": check([item("legal", True, "check_placement: clean")]),
        "equiv": check([item("registers", True, "12 of 12 registers proved equal to the synthesised netlist")]),
    }
    if stage == "start":
        checks["frozen"] = {"status": "n/a", "seconds": 0.0, "items": [], "figures": {}, "notes": ["the configuration freezes nothing"]}
    else:
        checks["frozen"] = check([item(name, True, "0 changes") for name in ("logic", "pins", "outline")])
    return {"version": "test", "name": f"block-{stage}", "top": "block", "verdict": "FAIL", "release": False, "not_run": [],
            "figures": figures, "checks": checks, "inputs": {}}


def tns_text(stage, shift_ps=0.0):
    report = stage_report(stage)
    lines = ["OpenSTA 3.1.0 GITDIR-NOT Copyright (c) 2026, Parallax Software, Inc.", "",
             "mode   corner check      wns_ns     tns_ns  failing signoff_ns"]
    for mode in MODES:
        for corner, role in CORNERS.items():
            setup_tns = FIGURES[stage][mode][1] if role == "slow" else 0.0
            for side, total in (("setup", setup_tns), ("hold", 0.0)):
                theirs = report["figures"][f"{side}_slack_{mode}_{corner}_ns"]
                worst = theirs + shift_ps / 1000
                lines.append(f"{mode:<6} {corner:<6} {side:<6} {worst:10.4f} {total:10.4f} {5 if worst < 0 else 0:8d} {theirs:10.4f}")
    return "\n".join(lines + ["TNS PASS"]) + "\n"


class Case:
    def __init__(self, root):
        self.root = Path(root)
        self.reports = {stage: stage_report(stage) for stage in FIGURES}
        self.tns = {stage: tns_text(stage) for stage in FIGURES}
        self.remaining = [{"kind": "hold", "scene": "func/fast", "object": "r1/D", "value": -0.004, "unit": "ns",
                           "reason": "no_setup_room", "proof": json.loads(json.dumps(ROOM_PROOF))}]
        self.netlist = NETLIST
        self.config = '[[corner]]\nname = "slow"\nrole = "slow"\n\n[[corner]]\nname = "fast"\nrole = "fast"\n'
        self.slew_report = None
        self.hold_rows = ["slack\tmin\thold\t0\t-0.004000\tr1/D\tr0/CLK", "slack\tmin\thold\t0\t0.012000\tr2/D\tr0/CLK",
                          "slack\tmax\tsetup\t0\t-0.030000\tr1/D\tr0/CLK"]

    def run(self):
        arguments = []
        for stage in FIGURES:
            folder = self.root / stage
            (folder / "timing" / "func" / "FF").mkdir(parents=True, exist_ok=True)
            (folder / "report.json").write_text(json.dumps(self.reports[stage]) if isinstance(self.reports[stage], dict) else self.reports[stage])
            (folder / "timing" / "func" / "FF" / "sta.tsv").write_text("\n".join(self.hold_rows + ["end"]) + "\n")
            (self.root / f"{stage}.tns").write_text(self.tns[stage])
            if stage == "result" and self.netlist is not None:
                (folder / "layout").mkdir(exist_ok=True)
                (folder / "layout" / "final.v").write_text(self.netlist)
            if self.slew_report and stage == "result":
                (folder / "timing" / "func" / "SS").mkdir(parents=True, exist_ok=True)
                (folder / "timing" / "func" / "SS" / "max_slew.rpt").write_text(self.slew_report)
            arguments += [f"--{stage}", str(folder), f"--{stage}-tns", str(self.root / f"{stage}.tns")]
        (self.root / "eco.json").write_text(json.dumps({"version": 1, "status": "clean", "remaining": self.remaining}))
        (self.root / "eco.toml").write_text(self.config)
        arguments += ["--tool-report", str(self.root / "eco.json"), "--tool-config", str(self.root / "eco.toml")]
        done = subprocess.run([sys.executable, str(JUDGE), "bars", *arguments], capture_output=True, text=True)
        self.output = done.stdout + done.stderr
        return done.returncode


def slew_violation(case, reason, proof=None):
    electrical = case.reports["result"]["checks"]["electrical"]
    slew = next(one for one in electrical["items"] if one["name"] == "slew/func/SS")
    slew.update(status="fail", text="1 pins over; worst u7/A 0.3501 ns (at most 0.32)")
    case.slew_report = ("max slew\n\nPin                                        Limit        Slew       Slack\n"
                        "------------------------------------------------------------------------\n"
                        "u7/A                                    0.320000    0.350100   -0.030100 (VIOLATED)\n\n")
    case.remaining.append({"kind": "slew", "scene": "func/slow", "object": "u7/A", "value": 0.0301, "unit": "ns",
                           "reason": reason, "proof": proof or {"pins": ["u7/A"], "why": {"u7/A": "dont-touch or clock object"}}})


class JudgeTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.case = Case(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def verdict(self, code, words):
        status = self.case.run()
        self.assertEqual(status, code, self.case.output)
        self.assertIn(words, self.case.output.strip().splitlines()[-1], self.case.output)

    def test_good_input_passes(self):
        self.verdict(0, "JUDGE PASS")
        self.assertIn("hold func/FF r1/D: no_setup_room (excused)", self.case.output)

    def test_report_without_checks_fails(self):
        del self.case.reports["result"]["checks"]
        self.verdict(2, "has no checks section")

    def test_report_without_slack_check_fails(self):
        del self.case.reports["reference"]["checks"]["slack"]
        self.verdict(2, "has no slack check")

    def test_report_without_figure_fails(self):
        del self.case.reports["start"]["figures"]["cell_area_um2"]
        self.verdict(2, "has no figure cell_area_um2")

    def test_report_that_is_not_json_fails(self):
        self.case.reports["start"] = '{"verdict": "FAIL", "checks": {'
        self.verdict(2, "is not JSON")

    def test_unparsed_tns_line_fails(self):
        self.case.tns["result"] = self.case.tns["result"].replace("TNS PASS", "func   SS     setup  worst -0.030\nTNS PASS")
        self.verdict(2, "cannot parse the tns output line: func   SS     setup  worst -0.030")

    def test_tns_line_on_a_mode_without_own_failures_is_read(self):
        self.case.tns["result"] = self.case.tns["result"].replace(
            "TNS PASS", "func has 0 failing endpoints that alt lacks:\nTNS PASS")
        self.verdict(0, "JUDGE PASS")

    def test_cut_off_tns_output_fails(self):
        self.case.tns["start"] = self.case.tns["start"].replace("TNS PASS\n", "")
        self.verdict(2, "cut off or crashed")

    def test_failed_tns_script_fails(self):
        self.case.tns["reference"] = self.case.tns["reference"].replace("TNS PASS", "func FF: the scene did not time: missing FF.spef\nTNS FAIL")
        self.verdict(2, "the tns script failed: func FF: the scene did not time: missing FF.spef")

    def test_missing_tns_scene_fails(self):
        self.case.tns["reference"] = "\n".join(line for line in self.case.tns["reference"].splitlines() if not line.startswith("alt    SS     setup"))
        self.verdict(2, "no setup line for alt/SS")

    def test_extra_tns_scene_fails(self):
        self.case.tns["result"] = self.case.tns["result"].replace("TNS PASS", "test   SS     setup     -0.0100    -0.0100        1    -0.0100\nTNS PASS")
        self.verdict(2, "scenes that signoff does not: test/SS")

    def test_wns_mismatch_over_1ps_fails(self):
        self.case.tns["start"] = tns_text("start", shift_ps=1.5)
        self.verdict(2, "over 1 ps")

    def test_wns_mismatch_under_1ps_passes(self):
        self.case.tns["result"] = tns_text("result", shift_ps=0.5)
        self.verdict(0, "JUDGE PASS")

    def test_unparsed_sta_row_fails(self):
        self.case.hold_rows.append("slack\tmin\thold\t0\tsoon\tr3/D\tr0/CLK")
        self.verdict(2, "cannot parse the slack row")

    def test_open_hold_violation_fails_bar_1(self):
        self.case.remaining[0]["reason"] = "area_budget"
        self.verdict(1, "1 hold func/FF")
        self.assertIn("r1/D: area_budget (open)", self.case.output)

    def test_unlisted_hold_violation_fails_bar_1(self):
        self.case.remaining = []
        self.verdict(1, "1 hold func/FF")

    def test_count_and_endpoints_disagree_fails(self):
        self.case.hold_rows.append("slack\tmin\thold\t0\t-0.001000\tr3/D\tr0/CLK")
        self.verdict(2, "the timing folder holds 2")

    def slew_violation(self, reason, proof=None):
        slew_violation(self.case, reason, proof)

    def test_protected_slew_violation_passes_bar_1(self):
        self.slew_violation("protected")
        self.verdict(0, "JUDGE PASS")
        self.assertIn("slew func/SS u7/A: protected (excused)", self.case.output)

    def test_slew_violation_without_candidate_fails_bar_1(self):
        self.slew_violation("no_candidate")
        self.verdict(1, "1 slew func/SS")

    def test_unparsed_slew_report_fails(self):
        self.slew_violation("protected")
        self.case.slew_report += "u8/A 0.32 over\n"
        self.verdict(2, "cannot parse the line: u8/A 0.32 over")

    def test_tns_over_30_percent_fails_bar_2(self):
        self.case.tns["result"] = self.case.tns["result"].replace("   -0.5000", "   -0.7000")
        self.verdict(1, "2 setup TNS ns func/SS")

    def test_worse_wns_fails_bar_2(self):
        report = self.case.reports["result"]
        report["figures"]["setup_slack_alt_SS_ns"] = -0.045
        self.case.tns["result"] = self.case.tns["result"].replace("   -0.0350", "   -0.0450")
        self.verdict(1, "2 setup WNS ns alt/SS")

    def test_area_over_3_percent_fails_bar_3(self):
        self.case.reports["result"]["figures"]["cell_area_um2"] = 103.5
        self.verdict(1, "3 cell area um2")

    def test_new_router_marker_fails_bar_4(self):
        routing = self.case.reports["result"]["checks"]["routing"]
        routing["items"][0] = {"name": "rules", "status": "fail", "text": "2 in routing/violations.txt: M2 at (1, 2), M3 at (4, 5)"}
        self.verdict(1, "4 routing items failing")
        self.assertIn("routing:rules", self.case.output)

    def test_fewer_markers_than_reference_passes_bar_4(self):
        for stage, count in (("reference", 5), ("result", 2)):
            routing = self.case.reports[stage]["checks"]["routing"]
            routing["items"][0] = {"name": "rules/M2.S", "status": "fail", "text": f"{count} in routing/violations.txt: M2 at (1, 2)"}
        self.verdict(0, "JUDGE PASS")

    def test_fewer_offenders_than_reference_passes_bar_4(self):
        for stage, text in (("reference", "in_a, in_b, in_c and 4 more: 0.0774 ns against the mean clock arrival"),
                            ("result", "in_a, in_b: 0.0779 ns against the mean clock arrival")):
            self.case.reports[stage]["checks"]["placement"]["items"].append({"name": "input_delay", "status": "fail", "text": text})
        self.verdict(0, "JUDGE PASS")

    def test_more_offenders_than_reference_fails_bar_4(self):
        for stage, text in (("reference", "in_a, in_b: 0.0774 ns against the mean clock arrival"),
                            ("result", "in_a, in_b, in_c: 0.0779 ns against the mean clock arrival")):
            self.case.reports[stage]["checks"]["placement"]["items"].append({"name": "input_delay", "status": "fail", "text": text})
        self.verdict(1, "4 placement items failing")

    def test_incomparable_items_fail(self):
        for stage, text in (("reference", "check_placement: overlap at (1, 2)"), ("result", "check_placement: overlap at (3, 4)")):
            self.case.reports[stage]["checks"]["placement"]["items"][0] = {"name": "legal", "status": "fail", "text": text}
        self.verdict(2, "cannot compare")

    def test_failed_equivalence_fails_logic(self):
        equiv = self.case.reports["result"]["checks"]["equiv"]
        equiv["status"] = "fail"
        equiv["items"][0] = {"name": "registers", "status": "fail", "text": "1 of 12 registers differ from the synthesised netlist: r1"}
        self.verdict(1, "logic equiv")

    def test_frozen_without_logic_item_fails(self):
        frozen = self.case.reports["result"]["checks"]["frozen"]
        frozen["items"] = [one for one in frozen["items"] if one["name"] != "logic"]
        self.verdict(2, "keeps no logic")

    def test_check_that_could_not_run_fails(self):
        routing = self.case.reports["result"]["checks"]["routing"]
        routing["items"].append({"name": "run", "status": "error", "text": "signoff itself failed"})
        self.verdict(2, "could not run")


class ProofTest(unittest.TestCase):
    """An excusing reason stands only on a proof that shows it, and each reason is tried with a good and a bad one."""

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.case = Case(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def hold_row(self, reason, proof, endpoint="r1/D"):
        self.case.remaining = [{"kind": "hold", "scene": "func/fast", "object": endpoint, "value": -0.004, "unit": "ns",
                                "reason": reason, "proof": proof}]

    def port_endpoint(self):
        self.case.hold_rows[0] = "slack\tmin\thold\t0\t-0.004000\tout_b\tin_a"

    def excused(self, line):
        status = self.case.run()
        self.assertEqual(status, 0, self.case.output)
        self.assertIn("JUDGE PASS", self.case.output.strip().splitlines()[-1])
        self.assertIn(f"{line} (excused)", self.case.output)

    def refused(self, failure, why):
        status = self.case.run()
        self.assertEqual(status, 1, self.case.output)
        self.assertIn(failure, self.case.output.strip().splitlines()[-1], self.case.output)
        self.assertIn(f"(open, proof refused: {why}", self.case.output)
        self.assertIn("0 or excused (1 proof refused)", self.case.output)

    # protected

    def test_protected_hold_with_the_endpoint_among_its_pins_is_excused(self):
        self.hold_row("protected", {"pins": ["u6/Y", "r1/D"], "why": {"u6/Y": "protected", "r1/D": "protected"}})
        self.excused("hold func/FF r1/D: protected")

    def test_protected_hold_without_the_endpoint_is_open(self):
        self.hold_row("protected", {"pins": ["u6/Y"], "why": {"u6/Y": "protected"}})
        self.refused("1 hold func/FF", "the endpoint r1/D is not among its protected pins")

    def test_protected_pin_without_its_reason_is_open(self):
        self.hold_row("protected", {"pins": ["u6/Y", "r1/D"], "why": {"u6/Y": "protected"}})
        self.refused("1 hold func/FF", "it gives no reason why r1/D is protected")

    def test_protected_driver_on_the_net_of_the_slew_pin_is_excused(self):
        slew_violation(self.case, "protected", {"pins": ["u6/Y"], "why": {"u6/Y": "dont-touch or clock object"}})
        self.excused("slew func/SS u7/A: protected")

    def test_protected_driver_on_another_net_is_open(self):
        slew_violation(self.case, "protected", {"pins": ["u9/Y"], "why": {"u9/Y": "dont-touch or clock object"}})
        self.refused("1 slew func/SS", "u9/Y is not on the net of u7/A")

    def test_protected_driver_without_a_netlist_leaves_no_verdict(self):
        slew_violation(self.case, "protected", {"pins": ["u6/Y"], "why": {"u6/Y": "dont-touch or clock object"}})
        self.case.netlist = None
        self.assertEqual(self.case.run(), 2, self.case.output)
        self.assertIn("cannot read the result's netlist", self.case.output)

    # constraint

    def test_constraint_on_a_port_to_port_path_is_excused(self):
        self.port_endpoint()
        self.hold_row("constraint", {"constraint": "no cell between the start and end points of the early path",
                                     "path": ["out_b", "in_a"]}, endpoint="out_b")
        self.excused("hold func/FF out_b: constraint")

    def test_constraint_with_a_cell_on_its_path_is_open(self):
        self.port_endpoint()
        self.hold_row("constraint", {"constraint": "no cell between the start and end points of the early path",
                                     "path": ["out_b", "u9/Y", "in_a"]}, endpoint="out_b")
        self.refused("1 hold func/FF", "its path holds u9/Y, which is no port")

    def test_constraint_that_names_none_is_open(self):
        self.port_endpoint()
        self.hold_row("constraint", {"path": ["out_b", "in_a"]}, endpoint="out_b")
        self.refused("1 hold func/FF", "it names no constraint")

    # no_site

    def test_no_site_searched_to_the_reach_of_its_room_is_excused(self):
        self.hold_row("no_site", json.loads(json.dumps(SITE_PROOF)))
        self.excused("hold func/FF r1/D: no_site")

    def test_no_site_searched_within_the_configured_radius_is_open(self):
        proof = json.loads(json.dumps(SITE_PROOF))
        proof["points"][0]["searched_radius_um"] = 20.0
        self.hold_row("no_site", proof)
        self.refused("1 hold func/FF", "point u6/Y searched 20 um, not the 48.3 um that its setup room reaches")

    def test_no_site_with_an_unbounded_reach_is_open(self):
        proof = json.loads(json.dumps(SITE_PROOF))
        proof["points"][0].update(searched_radius_um=200.0, bound="a detour wire longer than twice inf um takes more "
                                  "than the 18.5 ps of setup room left after the cell")
        self.hold_row("no_site", proof)
        self.refused("1 hold func/FF", "point u6/Y states no finite reach of its setup room")

    def test_no_site_without_neighbours_asked_is_open(self):
        proof = json.loads(json.dumps(SITE_PROOF))
        del proof["points"][0]["shift"]
        self.hold_row("no_site", proof)
        self.refused("1 hold func/FF", "point u6/Y has no record of neighbours asked to move")

    # no_setup_room

    def test_no_setup_room_whose_fixes_overrun_the_room_is_excused(self):
        self.hold_row("no_setup_room", json.loads(json.dumps(ROOM_PROOF)))
        self.excused("hold func/FF r1/D: no_setup_room")

    def test_no_setup_room_whose_fix_fits_the_room_is_open(self):
        proof = json.loads(json.dumps(ROOM_PROOF))
        proof["points"][0]["slow_delay_ps"] = 2.5
        self.hold_row("no_setup_room", proof)
        self.refused("1 hold func/FF", "at point u6/Y the fix's 2.5 ps and the 5 ps margin fit its 8 ps of setup room")

    def test_no_setup_room_is_judged_with_the_configured_margin(self):
        self.case.config += "\n[margins]\nsetup_ps = 1.0\n"
        self.hold_row("no_setup_room", json.loads(json.dumps(ROOM_PROOF)))
        self.refused("1 hold func/FF", "at point u6/Y the fix's 6.5 ps and the 1 ps margin fit its 8 ps of setup room")

    def test_no_setup_room_without_the_slow_delay_is_open(self):
        proof = json.loads(json.dumps(ROOM_PROOF))
        del proof["points"][1]["slow_delay_ps"]
        self.hold_row("no_setup_room", proof)
        self.refused("1 hold func/FF", "point r1/D gives no slow-corner delay of a fix")

    def test_no_setup_room_never_offered_to_the_setup_pass_is_open(self):
        proof = json.loads(json.dumps(ROOM_PROOF))
        del proof["offered_to_setup"]
        self.hold_row("no_setup_room", proof)
        self.refused("1 hold func/FF", "it has no record of the offer to the setup pass")

    def test_an_empty_proof_is_open(self):
        self.hold_row("no_setup_room", {})
        self.refused("1 hold func/FF", "it gives no proof")


class NetlistTest(unittest.TestCase):
    def test_bus_pins_and_assigned_nets_are_read(self):
        spec = importlib.util.spec_from_file_location("judge_module", JUDGE)
        judge = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(judge)
        text = """// written by the router
module top (a, y);
 input [1:0] a;
 output y;
 wire \\u_core.n[3] ;
 ram \\u_core.ram0  (.addr({a[1], \\u_core.n[3] }), .q(y));
 assign \\u_core.n[3]  = a[0];
endmodule
"""
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "final.v"
            path.write_text(text)
            netlist = judge.Netlist(path)
        self.assertEqual(netlist.ports, {"a[0]", "a[1]", "y"})
        self.assertEqual(netlist.net_of("u_core.ram0/addr[1]"), netlist.net_of("a[1]"))
        self.assertEqual(netlist.net_of("u_core.ram0/addr[0]"), netlist.net_of("a[0]"))
        self.assertEqual(netlist.net_of("u_core.ram0/q"), "y")
        self.assertIsNone(netlist.net_of("u_core.ram0/clk"))


if __name__ == "__main__":
    unittest.main()


class StageConfigTest(unittest.TestCase):
    BLOCK = """include = "signoff/block.limits.toml"
design = "tests/cases/block/design.json"

[vars]
period = "500"

[files]
synth = "build/block/p$period/1_2_yosys.v"
odb = "build/block/p$period/6_final.odb"
gds = "build/block/p$period/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/block/func.sdc"]
vars = { PERIOD = "$period" }

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/block/tb/fakeram7_256x32.sv"]
"""

    def write(self, folder, text, *arguments):
        source = Path(folder) / "block.toml"
        source.write_text(text)
        done = subprocess.run([sys.executable, str(JUDGE), "config", str(source), *arguments, "--out", str(Path(folder) / "stage.toml")],
                              capture_output=True, text=True)
        return done, Path(folder) / "stage.toml"

    def test_result_configuration_keeps_the_block_and_freezes_the_start(self):
        with tempfile.TemporaryDirectory() as folder:
            done, path = self.write(folder, self.BLOCK, "result", "--odb", "build/block-eco/result.odb", "--gds", "build/judge/result.gds",
                                    "--start", "build/block/p700/6_final.odb", "-D", "period=700")
            self.assertEqual(done.returncode, 0, done.stderr)
            written = tomllib.loads(path.read_text())
        expected = tomllib.loads(self.BLOCK)
        expected["vars"]["period"] = "700"
        expected["name"] = "block-result"
        expected["files"].update(odb="build/block-eco/result.odb", gds="build/judge/result.gds")
        expected["frozen"] = {"start": "build/block/p700/6_final.odb", "keep": ["logic", "pins", "outline"]}
        self.assertEqual(written, expected)

    def test_start_configuration_freezes_nothing(self):
        with tempfile.TemporaryDirectory() as folder:
            done, path = self.write(folder, self.BLOCK, "start", "--odb", "build/block/p500/6_final.odb")
            self.assertEqual(done.returncode, 0, done.stderr)
            self.assertNotIn("frozen", tomllib.loads(path.read_text()))

    def test_configuration_that_freezes_already_is_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            done, path = self.write(folder, self.BLOCK + '\n[frozen]\nstart = "x.odb"\nkeep = ["logic"]\n', "result", "--odb", "a.odb",
                                    "--start", "b.odb")
            self.assertEqual(done.returncode, 2)
            self.assertIn("freezes something already", done.stderr)
            self.assertFalse(path.exists())

    def test_unknown_variable_is_refused(self):
        with tempfile.TemporaryDirectory() as folder:
            done, _ = self.write(folder, self.BLOCK, "start", "--odb", "a.odb", "-D", "corner=SS")
            self.assertEqual(done.returncode, 2)
            self.assertIn("-D corner=SS", done.stderr)


class PrintedPrecision(unittest.TestCase):
    def judge_module(self):
        import importlib.util
        spec = importlib.util.spec_from_file_location("judge_module", JUDGE)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        return module

    def slew(self, value):
        return {"name": "slew/func/TT", "status": "fail", "text": f"{value} ps (at most 60), r1/CLK; 29 of 3488 pins over"}

    def test_figures_equal_at_the_printed_precision_are_not_worse(self):
        judge = self.judge_module()
        self.assertFalse(judge.worse(self.slew("92.619"), self.slew("92.62")))
        self.assertFalse(judge.worse(self.slew("92.62"), self.slew("92.619")))

    def test_a_figure_worse_by_two_printed_units_is_worse(self):
        judge = self.judge_module()
        self.assertTrue(judge.worse(self.slew("92.619"), self.slew("92.621")))
        self.assertTrue(judge.worse(self.slew("92.619"), self.slew("93.5")))
