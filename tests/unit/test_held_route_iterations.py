import importlib
import re
import sys
import types

import pytest

import delphinium_eco


@pytest.fixture
def physical(monkeypatch):
    monkeypatch.setitem(sys.modules, "odb", types.ModuleType("odb"))
    sys.modules.pop("delphinium_eco.physical", None)
    yield importlib.import_module("delphinium_eco.physical")
    sys.modules.pop("delphinium_eco.physical", None)
    if hasattr(delphinium_eco, "physical"):
        delattr(delphinium_eco, "physical")


class Hold:
    def __init__(self, block, names):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        return False


class Net:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name


class Block:
    def findNet(self, name):
        return Net(name) if name.startswith("_") else None

    def getDb(self):
        return types.SimpleNamespace(getTech=lambda: None)


@pytest.fixture
def router(physical, monkeypatch):
    """Detailed routing commands of a session, with the first refused where a stuck pin is asked for."""
    commands = []
    stuck = []

    def tcl(design, command):
        if command.startswith("detailed_route"):
            commands.append(command)
            if stuck and len(commands) == 1:
                raise physical.PhysicalError("detailed_route: [ERROR DRT-1231] no access on net %s" % stuck[0])
        return ""
    monkeypatch.setattr(physical, "tcl", tcl)
    monkeypatch.setattr(physical, "Hold", Hold)
    monkeypatch.setattr(physical, "lift_pins", lambda block, names: [])
    monkeypatch.setattr(physical, "destroy_wires", lambda block, names: None)
    monkeypatch.setattr(physical, "other_nets", lambda block, nets, held: ["net1176"])

    def route(hold_others, arguments="", pin=None):
        if pin:
            stuck.append(pin)
        settings = {"threads": 2, "min_layer": "", "max_layer": "", "arguments": arguments}
        physical.route_session(None, Block(), ["_1276_"], ["clk_leaf"], settings, "m.rpt",
                               hold_others=hold_others)
        return commands
    return route


def iteration_limits(command):
    return re.findall(r"-droute_end_iter\s+(\S+)", command)


# the detailed router's iteration limit

def test_a_route_with_every_other_wire_held_stops_after_ten_iterations(router):
    commands = router(hold_others=True)
    assert len(commands) == 1
    assert iteration_limits(commands[0]) == ["10"]
    assert "-output_drc m.rpt" in commands[0]


def test_a_route_with_only_the_clocks_held_stops_at_the_ordinary_limit(router):
    commands = router(hold_others=False)
    assert len(commands) == 1
    assert iteration_limits(commands[0]) == ["8"]


def test_a_limit_in_the_arguments_also_holds_for_an_ordinary_route(router):
    commands = router(hold_others=False, arguments="-droute_end_iter 30")
    assert iteration_limits(commands[0]) == ["30"]


def test_a_limit_already_in_the_router_arguments_is_not_given_twice(router):
    commands = router(hold_others=True, arguments="-droute_end_iter 4")
    assert iteration_limits(commands[0]) == ["4"]


def test_the_second_attempt_after_a_stuck_pin_keeps_the_limit(router):
    commands = router(hold_others=True, pin="_0999_")
    assert len(commands) == 2
    assert [iteration_limits(command) for command in commands] == [["10"], ["10"]]
