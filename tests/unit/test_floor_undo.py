import types

from delphinium_eco import run
from delphinium_eco.model import Scene


def repair():
    repair = run.Repair.__new__(run.Repair)
    repair.scenes = [Scene("func/slow", "func", "slow", "slow")]
    repair.margin = (5e-12, 5e-12)
    repair.tolerance = 2e-12
    repair.engine = types.SimpleNamespace(floors=types.SimpleNamespace(start={"func/slow": -80e-12}))
    return repair


def test_a_broken_floor_undoes_only_an_edit_on_a_path_below_it():
    before = {"func/slow": {"far/A": (52e-12, 1.0), "near/A": (-78e-12, 1.0)}}
    after = {"func/slow": {"far/A": (50e-12, 1.0), "near/A": (-83e-12, 1.0)}}
    broken = {"func/slow"}
    assert repair().judge({"far/A"}, {}, before, after, set(), broken) is None
    cause = repair().judge({"near/A"}, {("func/slow", "near/A", 0): -90e-12}, before, after, set(), broken)
    assert cause[0] == "floor" and cause[1] == "near/A"
