import types

import pytest

from delphinium_eco import promise, run
from test_promise import NS_CLOSE, EndpointSession, drift_repair, slower, with_slack

BIT = "u_core.dc_cur_addr[10]"
NEIGHBOUR = "u_core.dc_cur_addr[11]"

# r1/QN drives the neighbouring bit into u1, and u1/Y drives bit 10 into u2
BUS_PATH = (("r1/QN", "r1", NEIGHBOUR), ("u1/A", "u1", NEIGHBOUR), ("u1/Y", "u1", BIT),
            ("u2/A", "u2", BIT), ("u2/Y", "u2", "n3"), ("r2/D", "r2", "n3"))


def routed_change(delays, rerouted):
    session = EndpointSession({"func/slow": [("r2/D", -10e-12)]},
                              {"func/slow": {"r2/D": with_slack(-10e-12, stages=BUS_PATH)}})
    promised = promise.capture(session, ["func/slow"])
    after = with_slack(-10e-12, stages=BUS_PATH, delays=delays)
    session.failing = {"func/slow": [("r2/D", after["slack"])]}
    session.paths = {"func/slow": {"r2/D": after}}
    table = run.Repair.promise_against_routing(drift_repair(session), promise, promised, [],
                                               {"rerouted": rerouted})
    return table["func/slow"]["change_ns"]


def booked(change, **expected):
    for cause in promise.CAUSES:
        assert change[cause] == pytest.approx(expected.get(cause, 0.0), **NS_CLOSE), cause


# bus bits escaped in the database

def test_a_rerouted_bus_bit_kept_escaped_by_the_database_is_booked_to_the_rerouted_wires():
    change = routed_change(slower(3, 4e-12), ["u_core.dc_cur_addr\\[10\\]"])
    booked(change, rerouted_wires=-0.004)


def test_the_neighbouring_bit_of_a_rerouted_bus_stays_with_the_other_wires():
    change = routed_change(slower(1, 3e-12, slower(3, 4e-12)), ["u_core.dc_cur_addr\\[10\\]"])
    booked(change, rerouted_wires=-0.004, other_wires=-0.003)


def test_both_bits_rerouted_under_escaped_names_are_booked_to_the_rerouted_wires():
    change = routed_change(slower(1, 3e-12, slower(3, 4e-12)),
                           ["u_core.dc_cur_addr\\[10\\]", "u_core.dc_cur_addr\\[11\\]"])
    booked(change, rerouted_wires=-0.007)


def test_the_comparison_is_handed_the_names_the_timer_reports():
    asked = {}

    def compare(before, after, edited, rerouted):
        asked["rerouted"] = set(rerouted)
        return {}

    trace = types.SimpleNamespace(ENDPOINTS_PER_SCENE=200, compare=compare, line=promise.line,
                                  capture=lambda session, scenes, endpoints=None: {scene: {} for scene in scenes})
    session = EndpointSession({}, {})
    rerouted = ["u_core.dc_cur_addr\\[10\\]", "u_core.tag_rdata\\[1\\]\\[7\\]", "_1276_"]
    run.Repair.promise_against_routing(drift_repair(session), trace, {"func/slow": {None: 0.0}}, [],
                                       {"rerouted": rerouted})
    assert asked["rerouted"] == {BIT, "u_core.tag_rdata[1][7]", "_1276_"}
