import types

from delphinium_eco import run


class Net:
    def __init__(self, name, kind="SIGNAL", special=False):
        self.name, self.kind, self.special = name, kind, special

    def getName(self):
        return self.name

    def getSigType(self):
        return self.kind

    def isSpecial(self):
        return self.special


def repair(reroute_failing, max_commits=4):
    session = types.SimpleNamespace(
        nets={"u.a[1]": Net("u.a\\[1\\]"), "clk_leaf": Net("clk_leaf", "CLOCK"), "held": Net("held"),
              "power": Net("VDD", "POWER", True)},
        path_nets=lambda limit: {"u.a[1]", "clk_leaf", "held", "power", "gone"},
        is_protected=lambda name: name == "held")
    config = types.SimpleNamespace(physical=types.SimpleNamespace(reroute_failing=reroute_failing,
                                                                  max_commits=max_commits))
    repair = run.Repair.__new__(run.Repair)
    repair.session, repair.config = session, config
    return repair


def test_failing_path_nets_are_rerouted_by_their_database_names_without_held_or_clock_nets():
    assert repair(True).failing_nets(1) == {"u.a\\[1\\]"}


def test_no_net_is_added_when_the_configuration_does_not_ask_or_in_the_last_commit():
    assert repair(False).failing_nets(1) == set()
    assert repair(True, max_commits=2).failing_nets(2) == set()
