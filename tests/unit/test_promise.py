import copy
import json
import types

import pytest

from delphinium_eco import promise, run
from delphinium_eco.model import Candidate, Edit
from delphinium_eco.session import Session, TclError

PS = 1e-12
CLOSE = dict(abs=1e-16)
NS_CLOSE = dict(abs=1e-7)

# r1/QN -> u1 -> u2 -> r2/D, each driver pin on the net it drives and each load pin on the net it sits on
THROUGH_U1 = (("r1/QN", "r1", "n1"), ("u1/A", "u1", "n1"), ("u1/Y", "u1", "n2"),
              ("u2/A", "u2", "n2"), ("u2/Y", "u2", "n3"), ("r2/D", "r2", "n3"))
THROUGH_U3 = (("r1/QN", "r1", "n1"), ("u3/A", "u3", "n1"), ("u3/Y", "u3", "n4"),
              ("u2/B", "u2", "n4"), ("u2/Y", "u2", "n3"), ("r2/D", "r2", "n3"))
DELAYS = (70 * PS, 3 * PS, 40 * PS, 5 * PS, 15 * PS, 2 * PS)


def path(delays=DELAYS, stages=THROUGH_U1, launch=20 * PS, capture=18 * PS, margin=17 * PS, crpr=3 * PS,
         period=100 * PS):
    points = []
    arrival = launch
    for (pin, instance, net), delay in zip(stages, delays):
        arrival += delay
        points.append((pin, instance, net, arrival))
    slack = period + capture + crpr - margin - arrival
    return {"slack": slack, "launch": launch, "capture": capture, "margin": margin, "crpr": crpr,
            "points": points}


def slower(index, by, delays=DELAYS):
    changed = list(delays)
    changed[index] += by
    return tuple(changed)


def with_slack(slack, **changes):
    """A path through u1 whose period is chosen for the given slack before any change."""
    base = path()
    period = 100 * PS + slack - base["slack"]
    return path(period=period, **changes)


def only(change, **expected):
    for cause in promise.CAUSES:
        assert change[cause] == pytest.approx(expected.get(cause, 0.0), **CLOSE), cause


# one endpoint

def test_a_longer_wire_on_a_rerouted_net_is_booked_to_the_rerouted_wires():
    change = promise.stage_changes(path(), path(slower(3, 4 * PS)), set(), {"n2"})
    only(change, rerouted_wires=-4 * PS)


def test_a_longer_wire_on_a_net_left_alone_is_booked_to_the_other_wires():
    change = promise.stage_changes(path(), path(slower(3, 4 * PS)), {"u1", "u2"}, {"n1", "n3"})
    only(change, other_wires=-4 * PS)


def test_a_slower_cell_that_the_commit_edited_is_booked_to_the_edited_cells():
    after = path(slower(4, -2 * PS, slower(2, 6 * PS)))
    change = promise.stage_changes(path(), after, {"u1"}, {"n2"})
    only(change, edited_cells=-6 * PS, other_cells=2 * PS)


def test_the_clock_to_output_arc_of_an_edited_launching_register_is_a_cell_arc():
    change = promise.stage_changes(path(), path(slower(0, 5 * PS)), {"r1"}, set())
    only(change, edited_cells=-5 * PS)
    change = promise.stage_changes(path(), path(slower(0, 5 * PS)), set(), {"n1"})
    only(change, other_cells=-5 * PS)


def test_a_later_launch_clock_is_booked_to_the_launch_clock():
    change = promise.stage_changes(path(), path(launch=26 * PS), {"r1"}, {"n1"})
    only(change, launch_clock=-6 * PS)


def test_the_capturing_clock_setup_time_and_pessimism_removal_are_booked_to_capture():
    after = path(capture=15 * PS, margin=19 * PS, crpr=4 * PS)
    change = promise.stage_changes(path(), after, {"r2"}, {"n3"})
    only(change, capture=-4 * PS)


def test_a_path_through_other_pins_after_routing_is_booked_whole_to_path_changed():
    after = path(stages=THROUGH_U3, launch=21 * PS)
    change = promise.stage_changes(path(), after, {"u3"}, {"n4"})
    only(change, path_changed=after["slack"] - path()["slack"])
    assert change["path_changed"] == pytest.approx(-1 * PS, **CLOSE)


def test_the_parts_of_one_endpoint_add_up_to_its_slack_change():
    after = path(slower(5, 1 * PS, slower(3, 3 * PS, slower(2, -4 * PS, slower(1, 2 * PS)))),
                 launch=22 * PS, capture=19 * PS, margin=18 * PS)
    change = promise.stage_changes(path(), after, {"u1"}, {"n2"})
    only(change, launch_clock=-2 * PS, capture=0.0, edited_cells=4 * PS, rerouted_wires=-3 * PS,
         other_wires=-3 * PS)
    assert sum(change.values()) == pytest.approx(after["slack"] - path()["slack"], **CLOSE)


# one scene and several

def test_an_endpoint_that_fails_only_after_routing_is_booked_to_new_endpoints():
    before = {"slow": {"r2/D": with_slack(-10 * PS)}}
    after = {"slow": {"r2/D": with_slack(-10 * PS), "r3/D": with_slack(-7 * PS)}}
    row = promise.compare(before, after, set(), set())["slow"]
    assert row["change_ns"]["new_endpoints"] == pytest.approx(-0.007, **NS_CLOSE)
    assert sum(row["change_ns"].values()) == pytest.approx(-0.007, **NS_CLOSE)
    assert (row["endpoints_before"], row["endpoints_after"]) == (1, 2)


def test_a_scene_that_failed_nowhere_before_routing_books_its_failures_to_new_endpoints():
    before = {"slow": {}}
    after = {"slow": {"r3/D": with_slack(-7 * PS), "r4/D": with_slack(-2 * PS)}}
    row = promise.compare(before, after, {"u1"}, {"n2"})["slow"]
    assert row["tns_before_ns"] == 0.0
    assert row["tns_after_ns"] == pytest.approx(-0.009, **NS_CLOSE)
    assert row["change_ns"] == pytest.approx({cause: -0.009 if cause == "new_endpoints" else 0.0
                                              for cause in promise.CAUSES}, **NS_CLOSE)


def test_an_endpoint_that_recovers_past_zero_counts_only_its_part_below_zero():
    # 40 ps gained, half at the launch clock and half in an edited cell, of which 10 ps was below zero
    before = {"slow": {"r2/D": with_slack(-10 * PS)}}
    after = {"slow": {"r2/D": with_slack(-10 * PS, launch=0.0, delays=slower(2, -20 * PS))}}
    assert after["slow"]["r2/D"]["slack"] == pytest.approx(30 * PS, **CLOSE)
    row = promise.compare(before, after, {"u1"}, set())["slow"]
    expected = {cause: 0.0 for cause in promise.CAUSES}
    expected.update(launch_clock=0.005, edited_cells=0.005)
    assert row["change_ns"] == pytest.approx(expected, **NS_CLOSE)
    assert row["tns_after_ns"] == 0.0 and row["endpoints_after"] == 0


def test_an_endpoint_that_crosses_zero_on_another_path_counts_only_its_part_below_zero():
    before = {"slow": {"r2/D": with_slack(-4 * PS)}}
    after = {"slow": {"r2/D": with_slack(-4 * PS, stages=THROUGH_U3, delays=slower(2, -10 * PS))}}
    row = promise.compare(before, after, set(), set())["slow"]
    expected = {cause: 0.0 for cause in promise.CAUSES}
    expected.update(path_changed=0.004)
    assert row["change_ns"] == pytest.approx(expected, **NS_CLOSE)


def test_an_endpoint_whose_path_keeps_its_timing_adds_nothing():
    before = {"slow": {"r2/D": with_slack(-10 * PS)}}
    row = promise.compare(before, copy.deepcopy(before), {"u1"}, {"n2"})["slow"]
    assert row["change_ns"] == {cause: 0.0 for cause in promise.CAUSES}
    assert row["tns_before_ns"] == row["tns_after_ns"] == pytest.approx(-0.010, **NS_CLOSE)


def test_the_parts_add_up_to_the_change_of_total_negative_slack_in_every_scene():
    before = {
        "func/slow": {
            "r2/D": with_slack(-30 * PS),
            "r5/D": with_slack(-12 * PS),
            "r6/D": with_slack(-8 * PS),
            "r7/D": with_slack(-5 * PS),
        },
        "test/slow": {
            "r2/D": with_slack(-20 * PS),
            "r8/D": with_slack(-3 * PS),
        },
    }
    after = {
        "func/slow": {
            # wire longer on a rerouted net, an edited cell faster, the capture clock earlier
            "r2/D": with_slack(-30 * PS, delays=slower(2, -9 * PS, slower(3, 4 * PS)), capture=16 * PS),
            # crosses zero by way of a later capture clock and a faster other cell
            "r5/D": with_slack(-12 * PS, capture=28 * PS, delays=slower(4, -6 * PS)),
            "r6/D": with_slack(-8 * PS, stages=THROUGH_U3, delays=slower(2, 1 * PS)),
            "r7/D": with_slack(-5 * PS, launch=23 * PS, delays=slower(1, 1 * PS)),
            "r9/D": with_slack(-6 * PS),
        },
        "test/slow": {
            "r2/D": with_slack(-20 * PS, delays=slower(3, 4 * PS)),
            "r8/D": with_slack(-3 * PS, delays=slower(0, -5 * PS)),
        },
    }
    table = promise.compare(before, after, {"u1"}, {"n2"})
    assert set(table) == {"func/slow", "test/slow"}
    for scene, row in table.items():
        tns_before = sum(min(item["slack"], 0.0) for item in before[scene].values()) * 1e9
        tns_after = sum(min(item["slack"], 0.0) for item in after[scene].values()) * 1e9
        assert row["tns_before_ns"] == pytest.approx(tns_before, **NS_CLOSE)
        assert row["tns_after_ns"] == pytest.approx(tns_after, **NS_CLOSE)
        assert sum(row["change_ns"].values()) == pytest.approx(tns_after - tns_before, **NS_CLOSE), scene
    func = table["func/slow"]
    assert (func["endpoints_before"], func["endpoints_after"]) == (4, 4)
    assert func["tns_before_ns"] == pytest.approx(-0.055, **NS_CLOSE)
    # r5/D gains 16 ps of which 12 ps was below zero, so its 10 ps and 6 ps count three quarters each
    assert func["change_ns"] == pytest.approx({
        "launch_clock": -0.003, "capture": -0.002 + 0.0075, "edited_cells": 0.009, "other_cells": 0.0045,
        "rerouted_wires": -0.004, "other_wires": -0.001, "path_changed": -0.001,
        "new_endpoints": -0.006, "beyond_limit": 0.0}, **NS_CLOSE)
    assert table["test/slow"]["change_ns"]["rerouted_wires"] == pytest.approx(-0.004, **NS_CLOSE)
    assert table["test/slow"]["change_ns"]["other_cells"] == pytest.approx(0.003, **NS_CLOSE)


def test_endpoints_that_were_not_read_make_up_the_rest_of_the_change_beyond_the_limit():
    # r2/D is read, and 15 ps of the scene's total before and 20 ps after lie at endpoints that were not
    before = {"func/slow": {None: -25 * PS, "r2/D": with_slack(-10 * PS)}}
    after = {"func/slow": {None: -32 * PS, "r2/D": with_slack(-10 * PS, delays=slower(3, 2 * PS))}}
    row = promise.compare(before, after, set(), {"n2"})["func/slow"]
    assert row["tns_before_ns"] == pytest.approx(-0.025, **NS_CLOSE)
    assert row["tns_after_ns"] == pytest.approx(-0.032, **NS_CLOSE)
    assert row["change_ns"] == pytest.approx({cause: {"rerouted_wires": -0.002, "beyond_limit": -0.005}.get(cause, 0.0)
                                              for cause in promise.CAUSES}, **NS_CLOSE)
    assert (row["endpoints_before"], row["endpoints_after"]) == (1, 1)


def test_a_read_endpoint_with_no_path_after_routing_counts_under_path_changed():
    before = {"func/slow": {None: -14 * PS, "r2/D": with_slack(-10 * PS), "r3/D": with_slack(-4 * PS)}}
    after = {"func/slow": {None: -4 * PS, "r3/D": with_slack(-4 * PS)}}
    row = promise.compare(before, after, {"u1"}, {"n2"})["func/slow"]
    assert row["change_ns"] == pytest.approx({cause: 0.010 if cause == "path_changed" else 0.0
                                              for cause in promise.CAUSES}, **NS_CLOSE)
    assert (row["endpoints_before"], row["endpoints_after"]) == (2, 1)


# the timer's report

# sta on r1 -> u1 (BUFx2) -> u2 (INVx1) -> r2, d -> r1 and r2 -> u3 (BUFx2) -> q, ASAP7 RVT SS, a 60 ps
# clock propagated through one buffer, 5 ps input and output delays, 5% derate and hand-written SPEF.
# The JSON reports keep only the fields that are read.
REGISTER_TO_REGISTER = """\
{"checks": [
{
  "type": "check",
  "path_group": "core",
  "path_type": "max",
  "startpoint": "r1/QN",
  "endpoint": "r2/D",
  "source_clock": "core",
  "source_clock_edge": "rise",
  "source_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/A", "net": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/Y", "net": "ck", "arrival": 2.153e-11},
    {"instance": "r1", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r1/CLK", "net": "ck", "arrival": 2.153e-11}
  ],
  "source_path": [
    {"instance": "r1", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r1/QN", "net": "n1", "arrival": 1.040e-10},
    {"instance": "u1", "cell": "BUFx2_ASAP7_75t_R", "pin": "u1/A", "net": "n1", "arrival": 1.043e-10},
    {"instance": "u1", "cell": "BUFx2_ASAP7_75t_R", "pin": "u1/Y", "net": "n2", "arrival": 1.474e-10},
    {"instance": "u2", "cell": "INVx1_ASAP7_75t_R", "pin": "u2/A", "net": "n2", "arrival": 1.486e-10},
    {"instance": "u2", "cell": "INVx1_ASAP7_75t_R", "pin": "u2/Y", "net": "n3", "arrival": 1.671e-10},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/D", "net": "n3", "arrival": 1.675e-10}
  ],
  "target_clock": "core",
  "target_clock_edge": "rise",
  "target_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/A", "net": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/Y", "net": "ck", "arrival": 1.862e-11},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/CLK", "net": "ck", "arrival": 1.862e-11}
  ],
  "data_arrival_time": 1.675e-10,
  "crpr": 2.915e-12,
  "margin": 1.915e-11,
  "required_time": 6.238e-11,
  "slack": -1.051e-10
}
]
}
"""

REGISTER_TO_REGISTER_FULL = """\
Startpoint: r1 (rising edge-triggered flip-flop clocked by core)
Endpoint: r2 (rising edge-triggered flip-flop clocked by core)
Path Group: core
Path Type: max

     Delay       Time   Description
---------------------------------------------------------------
   0.00000    0.00000   clock core (rise edge)
  21.53246   21.53246   clock network delay (propagated)
   0.00000   21.53246 ^ r1/CLK (DFFHQNx1_ASAP7_75t_R)
  82.48016  104.01262 v r1/QN (DFFHQNx1_ASAP7_75t_R)
   0.28536  104.29797 v u1/A (BUFx2_ASAP7_75t_R)
  43.09055  147.38852 v u1/Y (BUFx2_ASAP7_75t_R)
   1.24388  148.63240 v u2/A (INVx1_ASAP7_75t_R)
  18.43242  167.06482 ^ u2/Y (INVx1_ASAP7_75t_R)
   0.43221  167.49702 ^ r2/D (DFFHQNx1_ASAP7_75t_R)
            167.49702   data arrival time

  60.00000   60.00000   clock core (rise edge)
  18.61736   78.61736   clock network delay (propagated)
   2.91511   81.53246   clock reconvergence pessimism
             81.53246 ^ r2/CLK (DFFHQNx1_ASAP7_75t_R)
 -19.14949   62.38297   library setup time
             62.38297   data required time
---------------------------------------------------------------
             62.38297   data required time
           -167.49702   data arrival time
---------------------------------------------------------------
           -105.11406   slack (VIOLATED)
"""

# the same path with the resistance of n2 raised from 0.90 to 0.93 kohm
LONGER_N2_FULL = """\
Startpoint: r1 (rising edge-triggered flip-flop clocked by core)
Endpoint: r2 (rising edge-triggered flip-flop clocked by core)
Path Group: core
Path Type: max

     Delay       Time   Description
---------------------------------------------------------------
   0.00000    0.00000   clock core (rise edge)
  21.53246   21.53246   clock network delay (propagated)
   0.00000   21.53246 ^ r1/CLK (DFFHQNx1_ASAP7_75t_R)
  82.48016  104.01262 v r1/QN (DFFHQNx1_ASAP7_75t_R)
   0.28536  104.29797 v u1/A (BUFx2_ASAP7_75t_R)
  43.07861  147.37659 v u1/Y (BUFx2_ASAP7_75t_R)
   1.28482  148.66141 v u2/A (INVx1_ASAP7_75t_R)
  18.44644  167.10785 ^ u2/Y (INVx1_ASAP7_75t_R)
   0.43221  167.54005 ^ r2/D (DFFHQNx1_ASAP7_75t_R)
            167.54005   data arrival time

  60.00000   60.00000   clock core (rise edge)
  18.61736   78.61736   clock network delay (propagated)
   2.91511   81.53246   clock reconvergence pessimism
             81.53246 ^ r2/CLK (DFFHQNx1_ASAP7_75t_R)
 -19.15119   62.38128   library setup time
             62.38128   data required time
---------------------------------------------------------------
             62.38128   data required time
           -167.54005   data arrival time
---------------------------------------------------------------
           -105.15878   slack (VIOLATED)
"""

FROM_INPUT_PORT = """\
{"checks": [
{
  "type": "check",
  "path_group": "core",
  "path_type": "max",
  "startpoint": "d",
  "endpoint": "r1/D",
  "source_clock": "core",
  "source_clock_edge": "rise",
  "source_path": [
    {"instance": "", "cell": "tiny", "pin": "d", "arrival": 5.000e-12},
    {"instance": "r1", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r1/D", "net": "d", "arrival": 5.509e-12}
  ],
  "target_clock": "core",
  "target_clock_edge": "rise",
  "target_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/A", "net": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/Y", "net": "ck", "arrival": 1.862e-11},
    {"instance": "r1", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r1/CLK", "net": "ck", "arrival": 1.862e-11}
  ],
  "data_arrival_time": 5.509e-12,
  "crpr": 0.000e+00,
  "margin": 1.373e-11,
  "required_time": 6.489e-11,
  "slack": 5.938e-11
}
]
}
"""

FROM_INPUT_PORT_FULL = """\
Startpoint: d (input port clocked by core)
Endpoint: r1 (rising edge-triggered flip-flop clocked by core)
Path Group: core
Path Type: max

     Delay       Time   Description
---------------------------------------------------------------
   0.00000    0.00000   clock core (rise edge)
   0.00000    0.00000   clock network delay (propagated)
   5.00000    5.00000 ^ input external delay
   0.00000    5.00000 ^ d (in)
   0.50930    5.50930 ^ r1/D (DFFHQNx1_ASAP7_75t_R)
              5.50930   data arrival time

  60.00000   60.00000   clock core (rise edge)
  18.61736   78.61736   clock network delay (propagated)
   0.00000   78.61736   clock reconvergence pessimism
             78.61736 ^ r1/CLK (DFFHQNx1_ASAP7_75t_R)
 -13.72544   64.89191   library setup time
             64.89191   data required time
---------------------------------------------------------------
             64.89191   data required time
             -5.50930   data arrival time
---------------------------------------------------------------
             59.38261   slack (MET)
"""

TO_OUTPUT_PORT = """\
{"checks": [
{
  "type": "output_delay",
  "path_group": "core",
  "path_type": "max",
  "startpoint": "r2/QN",
  "endpoint": "q",
  "source_clock": "core",
  "source_clock_edge": "rise",
  "source_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/A", "net": "clk", "arrival": 0.000e+00},
    {"instance": "cb", "cell": "BUFx2_ASAP7_75t_R", "pin": "cb/Y", "net": "ck", "arrival": 2.153e-11},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/CLK", "net": "ck", "arrival": 2.153e-11}
  ],
  "source_path": [
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/QN", "net": "n4", "arrival": 9.442e-11},
    {"instance": "u3", "cell": "BUFx2_ASAP7_75t_R", "pin": "u3/A", "net": "n4", "arrival": 9.442e-11},
    {"instance": "u3", "cell": "BUFx2_ASAP7_75t_R", "pin": "u3/Y", "net": "q", "arrival": 1.331e-10},
    {"instance": "", "cell": "tiny", "pin": "q", "arrival": 1.342e-10}
  ],
  "target_clock": "core",
  "target_clock_edge": "rise",
  "data_arrival_time": 1.342e-10,
  "crpr": 0.000e+00,
  "margin": 5.000e-12,
  "required_time": 5.500e-11,
  "slack": -7.916e-11
}
]
}
"""

TO_OUTPUT_PORT_FULL = """\
Startpoint: r2 (rising edge-triggered flip-flop clocked by core)
Endpoint: q (output port clocked by core)
Path Group: core
Path Type: max

     Delay       Time   Description
---------------------------------------------------------------
   0.00000    0.00000   clock core (rise edge)
  21.53246   21.53246   clock network delay (propagated)
   0.00000   21.53246 ^ r2/CLK (DFFHQNx1_ASAP7_75t_R)
  72.88601   94.41847 v r2/QN (DFFHQNx1_ASAP7_75t_R)
   0.00000   94.41847 v u3/A (BUFx2_ASAP7_75t_R)
  38.68303  133.10150 v u3/Y (BUFx2_ASAP7_75t_R)
   1.05731  134.15881 v q (out)
            134.15881   data arrival time

  60.00000   60.00000   clock core (rise edge)
   0.00000   60.00000   clock network delay (propagated)
   0.00000   60.00000   clock reconvergence pessimism
  -5.00000   55.00000   output external delay
             55.00000   data required time
---------------------------------------------------------------
             55.00000   data required time
           -134.15881   data arrival time
---------------------------------------------------------------
            -79.15881   slack (VIOLATED)
"""

NO_PATH = """\
{"checks": [
]
}
"""

NO_PATH_FULL = "No paths found.\n"

FINE = dict(abs=1e-18)


def read(json_text, full_text):
    return promise.parse_path(json_text, full_text, PS)


def later_from(path, index, by):
    """The same path with every arrival from point index on later by the given time."""
    moved = dict(path)
    moved["points"] = [point if number < index else point[:3] + (point[3] + by,)
                       for number, point in enumerate(path["points"])]
    moved["slack"] = path["slack"] - by
    return moved


def test_a_path_is_read_from_the_timer_report():
    path = read(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL)
    assert [point[:3] for point in path["points"]] == [
        ("r1/QN", "r1", "n1"), ("u1/A", "u1", "n1"), ("u1/Y", "u1", "n2"),
        ("u2/A", "u2", "n2"), ("u2/Y", "u2", "n3"), ("r2/D", "r2", "n3")]
    assert path["slack"] == pytest.approx(-105.11406 * PS, **CLOSE)
    assert path["launch"] == pytest.approx(21.53246 * PS, **CLOSE)


def test_times_are_read_from_the_full_report_to_its_last_digit():
    path = read(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL)
    assert path["slack"] == pytest.approx(-105.11406 * PS, **FINE)
    assert path["launch"] == pytest.approx(21.53246 * PS, **FINE)
    assert [point[3] for point in path["points"]] == pytest.approx(
        [time * PS for time in (104.01262, 104.29797, 147.38852, 148.63240, 167.06482, 167.49702)], **FINE)


def test_the_capturing_clock_setup_time_and_pessimism_removal_are_read_to_the_last_digit_too():
    path = read(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL)
    assert path["capture"] == pytest.approx(18.61736 * PS, **FINE)
    assert path["crpr"] == pytest.approx(2.91511 * PS, **FINE)
    assert path["margin"] == pytest.approx(19.14949 * PS, **FINE)


def test_times_follow_the_time_unit_of_the_library():
    nanoseconds = promise.parse_path(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL, 1e-9)
    assert nanoseconds["slack"] == pytest.approx(-105.11406e-9, rel=1e-12)
    assert nanoseconds["points"][0][3] == pytest.approx(104.01262e-9, rel=1e-12)


def test_a_report_with_no_path_reads_as_none():
    assert read(NO_PATH, NO_PATH_FULL) is None


def test_a_full_report_without_its_slack_cannot_be_read():
    cut = REGISTER_TO_REGISTER_FULL[:REGISTER_TO_REGISTER_FULL.index("  60.00000   60.00000")]
    with pytest.raises(ValueError):
        read(REGISTER_TO_REGISTER, cut)
    with pytest.raises(ValueError):
        read(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL.replace("u2/A (INVx1", "u9/A (INVx1"))


def test_a_path_read_from_the_timer_splits_a_longer_wire_and_a_slower_cell():
    before = read(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL)
    only(promise.stage_changes(before, copy.deepcopy(before), {"u1"}, {"n2"}))
    after = later_from(later_from(before, 3, 3 * PS), 2, 2 * PS)
    only(promise.stage_changes(before, after, {"u1"}, {"n2"}), edited_cells=-2 * PS, rerouted_wires=-3 * PS)
    only(promise.stage_changes(before, after, set(), set()), other_cells=-2 * PS, other_wires=-3 * PS)


def test_a_rerouted_wire_change_under_the_rounding_of_the_json_report_is_booked_exactly():
    # from the arrival column, n2 gains 0.04094 ps, u1 speeds up by 0.01193 ps and u2 slows by 0.01402 ps
    before = read(REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL)
    after = read(REGISTER_TO_REGISTER, LONGER_N2_FULL)
    change = promise.stage_changes(before, after, {"u1"}, {"n2"})
    for cause, expected in dict(edited_cells=0.01193, other_cells=-0.01402, rerouted_wires=-0.04094,
                                capture=-0.00169).items():
        assert change[cause] == pytest.approx(expected * PS, **FINE), cause
    assert sum(change.values()) == pytest.approx(-0.04472 * PS, **FINE)


def test_the_wire_from_an_input_port_to_a_register_is_a_wire_arc():
    before = read(FROM_INPUT_PORT, FROM_INPUT_PORT_FULL)
    assert [point[:3] for point in before["points"]] == [("d", "", "d"), ("r1/D", "r1", "d")]
    assert [point[3] for point in before["points"]] == pytest.approx([5.0 * PS, 5.50930 * PS], **FINE)
    after = later_from(before, 1, 2 * PS)
    only(promise.stage_changes(before, after, {"r1"}, set()), other_wires=-2 * PS)


def test_the_wire_from_a_register_to_an_output_port_is_a_wire_arc():
    before = read(TO_OUTPUT_PORT, TO_OUTPUT_PORT_FULL)
    assert [point[:3] for point in before["points"]] == [
        ("r2/QN", "r2", "n4"), ("u3/A", "u3", "n4"), ("u3/Y", "u3", "q"), ("q", "", "q")]
    assert before["slack"] == pytest.approx(-79.15881 * PS, **FINE)
    after = later_from(before, 3, 2 * PS)
    only(promise.stage_changes(before, after, {"u3"}, set()), other_wires=-2 * PS)


# sta on r1 -> u1 (BUFx2) -> u2 (AND2x2) -> r2/D and x -> u2/B, ASAP7 RVT SS, an ideal clock and
# set_max_delay -ignore_clock_latency -from [get_ports x] -to r2/D 20, which puts the path from x in the
# group "path delay" and the one from r1 in core, so r2/D gets one path a group in the order below.
# Only the capture half of the core path and its slack change with the period (60, 150 or 116.207 ps).
TWO_GROUPS = """\
{"checks": [
{
  "type": "path_delay",
  "path_group": "path delay",
  "path_type": "max",
  "startpoint": "x",
  "endpoint": "r2/D",
  "source_path": [
    {"instance": "", "cell": "tiny", "pin": "x", "arrival": 0.000e+00},
    {"instance": "u2", "cell": "AND2x2_ASAP7_75t_R", "pin": "u2/B", "net": "x", "arrival": 0.000e+00},
    {"instance": "u2", "cell": "AND2x2_ASAP7_75t_R", "pin": "u2/Y", "net": "n3", "arrival": 2.274e-11},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/D", "net": "n3", "arrival": 2.274e-11}
  ],
  "target_clock": "core",
  "target_clock_edge": "rise",
  "target_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/CLK", "net": "clk", "arrival": 0.000e+00}
  ],
  "data_arrival_time": 2.274e-11,
  "path_delay": 2.000e-11,
  "crpr": 0.000e+00,
  "margin": 2.802e-11,
  "required_time": -8.018e-12,
  "slack": -3.076e-11
},
{
  "type": "check",
  "path_group": "core",
  "path_type": "max",
  "startpoint": "r1/QN",
  "endpoint": "r2/D",
  "source_clock": "core",
  "source_clock_edge": "rise",
  "source_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "r1", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r1/CLK", "net": "clk", "arrival": 0.000e+00}
  ],
  "source_path": [
    {"instance": "r1", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r1/QN", "net": "n1", "arrival": 6.482e-11},
    {"instance": "u1", "cell": "BUFx2_ASAP7_75t_R", "pin": "u1/A", "net": "n1", "arrival": 6.482e-11},
    {"instance": "u1", "cell": "BUFx2_ASAP7_75t_R", "pin": "u1/Y", "net": "n2", "arrival": 9.271e-11},
    {"instance": "u2", "cell": "AND2x2_ASAP7_75t_R", "pin": "u2/A", "net": "n2", "arrival": 9.271e-11},
    {"instance": "u2", "cell": "AND2x2_ASAP7_75t_R", "pin": "u2/Y", "net": "n3", "arrival": 1.189e-10},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/D", "net": "n3", "arrival": 1.189e-10}
  ],
  "target_clock": "core",
  "target_clock_edge": "rise",
  "target_clock_path": [
    {"instance": "", "cell": "tiny", "pin": "clk", "arrival": 0.000e+00},
    {"instance": "r2", "cell": "DFFHQNx1_ASAP7_75t_R", "pin": "r2/CLK", "net": "clk", "arrival": 0.000e+00}
  ],
  "data_arrival_time": 1.189e-10,
  "crpr": 0.000e+00,
  "margin": 2.802e-11,
  "required_time": %s,
  "slack": %s
}
]
}
"""

PATH_DELAY_FULL = """\
Startpoint: x (input port)
Endpoint: r2 (rising edge-triggered flip-flop clocked by core)
Path Group: path delay
Path Type: max

     Delay       Time   Description
---------------------------------------------------------------
   0.00000    0.00000 ^ input external delay
   0.00000    0.00000 ^ x (in)
   0.00000    0.00000 ^ u2/B (AND2x2_ASAP7_75t_R)
  22.73762   22.73762 ^ u2/Y (AND2x2_ASAP7_75t_R)
   0.00000   22.73762 ^ r2/D (DFFHQNx1_ASAP7_75t_R)
             22.73762   data arrival time

  20.00000   20.00000   max_delay
 -28.01760   -8.01760   library setup time
             -8.01760   data required time
---------------------------------------------------------------
             -8.01760   data required time
            -22.73762   data arrival time
---------------------------------------------------------------
            -30.75522   slack (VIOLATED)


"""

REGISTER_FULL = """\
Startpoint: r1 (rising edge-triggered flip-flop clocked by core)
Endpoint: r2 (rising edge-triggered flip-flop clocked by core)
Path Group: core
Path Type: max

     Delay       Time   Description
---------------------------------------------------------------
   0.00000    0.00000   clock core (rise edge)
   0.00000    0.00000   clock network delay (ideal)
   0.00000    0.00000 ^ r1/CLK (DFFHQNx1_ASAP7_75t_R)
  64.81914   64.81914 ^ r1/QN (DFFHQNx1_ASAP7_75t_R)
   0.00000   64.81914 ^ u1/A (BUFx2_ASAP7_75t_R)
  27.89496   92.71410 ^ u1/Y (BUFx2_ASAP7_75t_R)
   0.00000   92.71410 ^ u2/A (AND2x2_ASAP7_75t_R)
  26.23286  118.94696 ^ u2/Y (AND2x2_ASAP7_75t_R)
   0.00000  118.94696 ^ r2/D (DFFHQNx1_ASAP7_75t_R)
            118.94696   data arrival time

"""

CAPTURE_AT_60 = """\
  60.00000   60.00000   clock core (rise edge)
   0.00000   60.00000   clock network delay (ideal)
   0.00000   60.00000   clock reconvergence pessimism
             60.00000 ^ r2/CLK (DFFHQNx1_ASAP7_75t_R)
 -28.01760   31.98240   library setup time
             31.98240   data required time
---------------------------------------------------------------
             31.98240   data required time
           -118.94696   data arrival time
---------------------------------------------------------------
            -86.96456   slack (VIOLATED)


"""

CAPTURE_AT_150 = """\
 150.00000  150.00000   clock core (rise edge)
   0.00000  150.00000   clock network delay (ideal)
   0.00000  150.00000   clock reconvergence pessimism
            150.00000 ^ r2/CLK (DFFHQNx1_ASAP7_75t_R)
 -28.01760  121.98240   library setup time
            121.98240   data required time
---------------------------------------------------------------
            121.98240   data required time
           -118.94696   data arrival time
---------------------------------------------------------------
              3.03543   slack (MET)


"""

CAPTURE_AT_116 = """\
 116.20700  116.20700   clock core (rise edge)
   0.00000  116.20700   clock network delay (ideal)
   0.00000  116.20700   clock reconvergence pessimism
            116.20700 ^ r2/CLK (DFFHQNx1_ASAP7_75t_R)
 -28.01760   88.18940   library setup time
             88.18940   data required time
---------------------------------------------------------------
             88.18940   data required time
           -118.94696   data arrival time
---------------------------------------------------------------
            -30.75756   slack (VIOLATED)


"""


def two_groups(period):
    required, slack, capture = {60: ("3.198e-11", "-8.696e-11", CAPTURE_AT_60),
                                150: ("1.220e-10", "3.035e-12", CAPTURE_AT_150),
                                116: ("8.819e-11", "-3.076e-11", CAPTURE_AT_116)}[period]
    return TWO_GROUPS % (required, slack), PATH_DELAY_FULL + REGISTER_FULL + capture


def test_an_endpoint_in_two_path_groups_is_read_on_its_worst_path_when_that_comes_second():
    path = read(*two_groups(60))
    assert [point[:3] for point in path["points"]] == [
        ("r1/QN", "r1", "n1"), ("u1/A", "u1", "n1"), ("u1/Y", "u1", "n2"),
        ("u2/A", "u2", "n2"), ("u2/Y", "u2", "n3"), ("r2/D", "r2", "n3")]
    assert path["slack"] == pytest.approx(-86.96456 * PS, **FINE)
    assert [point[3] for point in path["points"]] == pytest.approx(
        [time * PS for time in (64.81914, 64.81914, 92.71410, 92.71410, 118.94696, 118.94696)], **FINE)
    assert path["launch"] == pytest.approx(0.0, **FINE)
    assert path["capture"] == pytest.approx(0.0, **FINE)
    assert path["margin"] == pytest.approx(28.01760 * PS, **FINE)


def test_an_endpoint_in_two_path_groups_is_read_on_its_worst_path_when_that_comes_first():
    path = read(*two_groups(150))
    assert [point[:3] for point in path["points"]] == [
        ("x", "", "x"), ("u2/B", "u2", "x"), ("u2/Y", "u2", "n3"), ("r2/D", "r2", "n3")]
    assert path["slack"] == pytest.approx(-30.75522 * PS, **FINE)
    assert [point[3] for point in path["points"]] == pytest.approx(
        [time * PS for time in (0.0, 0.0, 22.73762, 22.73762)], **FINE)
    assert path["margin"] == pytest.approx(28.01760 * PS, **FINE)


def test_the_worst_of_two_path_groups_is_told_apart_below_the_rounding_of_the_json_report():
    # both slacks print as -3.076e-11 in JSON, and the core path second in the report is worse by 2.34 fs
    path = read(*two_groups(116))
    assert path["slack"] == pytest.approx(-30.75756 * PS, **FINE)
    assert path["points"][0][:3] == ("r1/QN", "r1", "n1")


def test_reports_that_hold_different_numbers_of_paths_cannot_be_read():
    json_text, full_text = two_groups(60)
    with pytest.raises(promise.UnreadPath):
        read(json_text, PATH_DELAY_FULL)
    with pytest.raises(promise.UnreadPath):
        read(REGISTER_TO_REGISTER, full_text)


class TimerSession:
    """Session.setup_paths with the timer's reports standing in for report_checks."""

    def __init__(self, reports):
        self.tcl_commands = []
        self.commands = []
        self.reports = reports

    def tcl(self, command):
        self.tcl_commands.append(command)
        return "1.0e-12" if "unit_scale" in command else ""

    def captured(self, command):
        self.commands.append(command)
        pin = command.split(" -to ")[1].split()[0]
        json_text, full_text = self.reports[pin]
        return json_text if "-format json" in command else full_text


def test_the_session_reads_each_path_as_json_and_as_a_full_report_to_five_digits():
    timer = TimerSession({"r2/D": (REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL), "r2/CLK": (NO_PATH, NO_PATH_FULL)})
    view = object.__new__(Session)
    view.tcl = timer.tcl
    view.captured = timer.captured
    paths = Session.setup_paths(view, "func/slow", ["r2/D", "r2/CLK"])
    assert list(paths) == ["r2/D"]
    assert paths["r2/D"]["slack"] == pytest.approx(-105.11406 * PS, **FINE)
    full = [command for command in timer.commands if "-format full" in command]
    assert len(full) == 2 and len(timer.commands) == 4
    for command in full:
        assert "-fields {input_pin}" in command and "-digits 5" in command
        assert "func/slow" in command and "-path_delay max" in command


# reading before and after routing

class EndpointSession:
    """Failing endpoints worst first, as eco_endpoints sorts them, and a path for each readable pin."""

    def __init__(self, failing, paths):
        self.failing = failing
        self.paths = paths
        self.read = []

    def endpoints(self, scene, min_max, limit=0.0):
        assert (min_max, limit) == ("max", 0.0)
        return [(pin, slack, 0.0, 0.0) for pin, slack in self.failing.get(scene, ())]

    def setup_paths(self, scene, pins):
        self.read.extend((scene, pin) for pin in pins)
        table = self.paths.get(scene, {})
        return {pin: table[pin] for pin in pins if table.get(pin) is not None}


class ReportSession(EndpointSession):
    """Paths parsed from report texts as the session does, so a bad report raises as it would."""

    def setup_paths(self, scene, pins):
        self.read.extend((scene, pin) for pin in pins)
        paths = {}
        for pin in pins:
            path = promise.parse_path(*self.paths[scene][pin], PS)
            if path is not None:
                paths[pin] = path
        return paths


def test_the_failing_endpoints_of_a_scene_are_read_up_to_two_hundred():
    failing = {"func/slow": [("r%d/D" % number, -(300 - number) * PS) for number in range(250)]}
    session = EndpointSession(failing, {"func/slow": {pin: path() for pin, _ in failing["func/slow"]}})
    paths = promise.capture(session, ["func/slow"])
    assert set(paths["func/slow"]) - {None, ""} == {"r%d/D" % number for number in range(200)}


def test_the_total_negative_slack_of_a_scene_takes_in_the_endpoints_beyond_the_limit():
    failing = {"func/slow": [("r%d/D" % number, -(300 - number) * PS) for number in range(250)]}
    session = EndpointSession(failing, {"func/slow": {pin: path() for pin, _ in failing["func/slow"]}})
    paths = promise.capture(session, ["func/slow"])
    assert paths["func/slow"][None] == pytest.approx(sum(slack for _, slack in failing["func/slow"]), **CLOSE)


def test_the_named_endpoints_are_read_and_one_without_a_path_is_left_out():
    reports = {"func/slow": {"r2/D": (REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL),
                             "r3/D": (NO_PATH, NO_PATH_FULL)},
               "test/slow": {}}
    session = ReportSession({"func/slow": [("r2/D", -105.11406 * PS)]}, reports)
    paths = promise.capture(session, ["func/slow", "test/slow"], {"func/slow": ["r2/D", "r3/D"]})
    assert set(paths) == {"func/slow", "test/slow"}
    assert set(paths["func/slow"]) - {None, ""} == {"r2/D"} and set(paths["test/slow"]) - {None, ""} == set()
    assert sorted(session.read) == [("func/slow", "r2/D"), ("func/slow", "r3/D")]


def drift_repair(session):
    repair = object.__new__(run.Repair)
    repair.session = session
    return repair


def test_the_reread_takes_the_same_endpoints_and_those_that_fail_only_after_routing():
    asked = {}

    def capture(session, scenes, endpoints=None, limit=200):
        asked.update(scenes=list(scenes), endpoints=endpoints)
        return {scene: {} for scene in scenes}

    def compare(before, after, edited, rerouted):
        asked.update(edited=set(edited), rerouted=set(rerouted))
        return {scene: {"tns_before_ns": 0.0, "tns_after_ns": 0.0, "change_ns": {}} for scene in before}

    trace = types.SimpleNamespace(ENDPOINTS_PER_SCENE=200, capture=capture, compare=compare, line=promise.line)
    session = EndpointSession({"func/slow": [("r3/D", -2 * PS), ("r2/D", -1 * PS)]}, {})
    promised = {"func/slow": {None: -3 * PS, "r2/D": path(), "r5/D": path()}, "test/slow": {None: 0.0, "r2/D": path()}}
    resize = Edit(1, 2, Candidate("resize", instance="u1", master_from="BUFx2_ASAP7_75t_R",
                                  master_to="BUFx4_ASAP7_75t_R"))
    delay = Edit(2, 2, Candidate("insert", net="n7", loads=("r4/D",), master_to="BUFx2_ASAP7_75t_R"),
                 new_instance="eco_buf_2", new_net="eco_net_2")
    table = run.Repair.promise_against_routing(drift_repair(session), trace, promised, [resize, delay],
                                               {"rerouted": ["n1", "eco_net_2"]})
    assert set(table) == {"func/slow", "test/slow"}
    assert sorted(asked["scenes"]) == ["func/slow", "test/slow"]
    assert sorted(asked["endpoints"]["func/slow"]) == ["r2/D", "r3/D", "r5/D"]
    assert asked["endpoints"]["test/slow"] == ["r2/D"]
    assert {"u1", "eco_buf_2"} <= asked["edited"]
    assert asked["rerouted"] == {"n1", "eco_net_2"}


def test_an_endpoint_that_loses_its_path_in_routing_counts_under_path_changed():
    session = EndpointSession({"func/slow": [("r2/D", -10 * PS), ("r3/D", -4 * PS)]},
                              {"func/slow": {"r2/D": with_slack(-10 * PS), "r3/D": with_slack(-4 * PS)}})
    promised = promise.capture(session, ["func/slow"])
    session.failing = {"func/slow": [("r3/D", -4 * PS)]}
    session.paths = {"func/slow": {"r3/D": with_slack(-4 * PS)}}
    table = run.Repair.promise_against_routing(drift_repair(session), promise, promised, [], {"rerouted": []})
    row = table["func/slow"]
    assert row["change_ns"] == pytest.approx({cause: 0.010 if cause == "path_changed" else 0.0
                                              for cause in promise.CAUSES}, **NS_CLOSE)
    assert ("func/slow", "r2/D") in session.read[2:]


def test_an_endpoint_that_failed_beyond_the_limit_before_routing_is_no_new_endpoint():
    # e200 fails at -50 ps, one past the 200 read, and routing takes it to -400 ps
    pins = ["e%03d" % number for number in range(201)]
    slacks = {pin: -(250 - number) * PS for number, pin in enumerate(pins)}
    session = EndpointSession({"func/slow": [(pin, slacks[pin]) for pin in pins]},
                              {"func/slow": {pin: with_slack(slacks[pin]) for pin in pins}})
    promised = promise.capture(session, ["func/slow"])
    assert "e200" not in promised["func/slow"]
    slacks["e200"] = -400 * PS
    session.failing = {"func/slow": sorted(((pin, slacks[pin]) for pin in pins), key=lambda row: row[1])}
    session.paths = {"func/slow": {pin: with_slack(slacks[pin]) for pin in pins}}
    table = run.Repair.promise_against_routing(drift_repair(session), promise, promised, [], {"rerouted": []})
    row = table["func/slow"]
    assert row["tns_after_ns"] - row["tns_before_ns"] == pytest.approx(-0.350, **NS_CLOSE)
    assert sum(row["change_ns"].values()) == pytest.approx(-0.350, **NS_CLOSE)
    assert row["change_ns"]["new_endpoints"] == pytest.approx(0.0, **NS_CLOSE)


def test_the_paths_read_before_and_after_routing_are_kept_in_the_commit_folder(tmp_path):
    session = EndpointSession({"func/slow": [("r2/D", -10 * PS)]}, {"func/slow": {"r2/D": with_slack(-10 * PS)}})
    promised = promise.capture(session, ["func/slow"])
    session.failing = {"func/slow": [("r2/D", -14 * PS), ("r3/D", -7 * PS)]}
    session.paths = {"func/slow": {"r2/D": with_slack(-10 * PS, delays=slower(3, 4 * PS)),
                                   "r3/D": with_slack(-7 * PS)}}
    folder = tmp_path / "commits" / "1"
    folder.mkdir(parents=True)
    run.Repair.promise_against_routing(drift_repair(session), promise, promised, [], {"rerouted": ["n2"]},
                                       str(folder))
    with open(folder / "promise_paths.json") as stream:
        record = json.load(stream)
    assert set(record) == {"before_routing", "after_routing"}
    before, after = record["before_routing"]["func/slow"], record["after_routing"]["func/slow"]
    assert before["tns"] == pytest.approx(-10 * PS, **CLOSE) and before["failing"] == ["r2/D"]
    assert after["tns"] == pytest.approx(-21 * PS, **CLOSE) and after["failing"] == ["r2/D", "r3/D"]
    assert set(before["paths"]) == {"r2/D"} and set(after["paths"]) == {"r2/D", "r3/D"}
    assert after["paths"]["r2/D"]["slack"] == pytest.approx(-14 * PS, **CLOSE)
    assert [point[0] for point in after["paths"]["r2/D"]["points"]] == [stage[0] for stage in THROUGH_U1]
    routed = promise.capture(session, ["func/slow"], {"func/slow": ["r2/D", "r3/D"]})
    assert record == json.loads(json.dumps({"before_routing": promise.plain(promised),
                                            "after_routing": promise.plain(routed)}))


BROKEN_FULL = REGISTER_TO_REGISTER_FULL[:REGISTER_TO_REGISTER_FULL.index("  60.00000   60.00000")]


@pytest.mark.parametrize("problem", ["report", "timer"])
def test_a_report_that_cannot_be_read_before_routing_leaves_error_and_the_run_goes_on(problem):
    session = ReportSession({"func/slow": [("r2/D", -105.11406 * PS)]},
                            {"func/slow": {"r2/D": (REGISTER_TO_REGISTER, BROKEN_FULL)}})
    if problem == "timer":
        def refuse(scene, pins):
            raise TclError("report_checks: scene func/slow not found")
        session.setup_paths = refuse
    promised = run.Repair.read_promise(promise, session, ["func/slow"])
    assert list(promised) == ["error"] and promised["error"]
    record = run.Repair.promise_against_routing(drift_repair(session), promise, promised, [], {"rerouted": []})
    assert list(record) == ["error"] and record["error"] == promised["error"]


def test_a_report_that_cannot_be_read_after_routing_leaves_error():
    reports = {"func/slow": {"r2/D": (REGISTER_TO_REGISTER, REGISTER_TO_REGISTER_FULL)}}
    session = ReportSession({"func/slow": [("r2/D", -105.11406 * PS)]}, reports)
    promised = run.Repair.read_promise(promise, session, ["func/slow"])
    assert "error" not in promised
    reports["func/slow"]["r2/D"] = (REGISTER_TO_REGISTER, BROKEN_FULL)
    record = run.Repair.promise_against_routing(drift_repair(session), promise, promised, [], {"rerouted": []})
    assert list(record) == ["error"] and "r2/D" in record["error"]

    repair = types.SimpleNamespace(new_faults=lambda physical: 0, with_reason=lambda row, result: row)
    result = run.CommitResult(2, [], {"rerouted": []}, {}, [], "/nonexistent", set())
    result.promise = record
    assert run.Repair.commit_row(repair, result)["promise_against_routing"] == record


def test_every_commit_row_carries_its_promise_against_routing():
    record = promise.compare({"func/slow": {"r2/D": with_slack(-10 * PS)}},
                             {"func/slow": {"r2/D": with_slack(-10 * PS, delays=slower(3, 4 * PS))}},
                             set(), {"n2"})
    repair = types.SimpleNamespace(new_faults=lambda physical: 0, with_reason=lambda row, result: row)
    result = run.CommitResult(2, [], {"rerouted": ["n2"]}, {}, [], "/nonexistent", set())
    result.promise = record
    row = run.Repair.commit_row(repair, result)
    assert row["promise_against_routing"] == record
    assert row["promise_against_routing"]["func/slow"]["change_ns"]["rerouted_wires"] == pytest.approx(
        -0.004, **NS_CLOSE)
    assert "beyond_limit" in row["promise_against_routing"]["func/slow"]["change_ns"]
