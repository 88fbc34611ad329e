import types

from delphinium_eco.model import Violation
from delphinium_eco.run import replay_drift

MARGINS = types.SimpleNamespace(setup_ps=5.4, hold_ps=5.4)


def test_slack_lost_within_the_margins_is_drift_and_beyond_them_is_not():
    rows = [Violation("setup", "alt/slow", "r1/D", -0.000668),
            Violation("setup", "alt/slow", "r2/D", -0.0060),
            Violation("hold", "func/fast", "r3/D", -0.0054),
            Violation("hold", "func/fast", "r4/D", -0.0055)]
    drifted, beyond = replay_drift(rows, MARGINS)
    assert [row.object for row in drifted] == ["r1/D", "r3/D"]
    assert [row.object for row in beyond] == ["r2/D", "r4/D"]


def test_slew_and_capacitance_are_never_drift():
    rows = [Violation("slew", "func/slow", "u1/A", -0.0001), Violation("cap", "func/slow", "u1/Y", -0.0001)]
    drifted, beyond = replay_drift(rows, MARGINS)
    assert drifted == [] and beyond == rows
