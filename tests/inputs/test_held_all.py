import json
import os
import shutil
import subprocess
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BASE = ROOT / "tests" / "cases" / "core" / "eco_ci.toml"
SCRIPT = Path(__file__).with_name("held_all.py")


@pytest.fixture(scope="module")
def outcome(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    database = os.path.normpath(BASE.parent / tomllib.loads(BASE.read_text())["design"]["odb"])
    if not os.path.isfile(database):
        pytest.fail(f"the CI block's start {database} is missing; build it with the stock flow first")
    folder = tmp_path_factory.mktemp("held_all")
    result = folder / "outcome.json"
    run = subprocess.run(["openroad", "-python", "-no_splash", "-no_init", "-exit", str(SCRIPT),
                          str(ROOT), database, str(folder), str(result)],
                         capture_output=True, text=True, timeout=1200)
    assert run.returncode == 0 and result.is_file(), run.stdout[-2000:] + run.stderr[-2000:]
    return json.loads(result.read_text())


def test_the_destroyed_nets_are_routed_again_and_only_they_are_taken(outcome):
    assert len(outcome["nets"]) == 6
    assert outcome["open"] == []
    assert outcome["copied"] == sorted(outcome["nets"])


def test_the_router_reports_no_marker_with_every_other_wire_held(outcome):
    assert outcome["router_markers"] == []


def test_no_other_net_changes_its_wire(outcome):
    assert outcome["held_changed"] == []
    assert outcome["others_changed"] == []
    assert outcome["others_changed_after_repair"] == []
    assert outcome["clocks_changed"] == []


def test_every_checked_marker_lies_beside_a_held_wire_and_none_is_left(outcome):
    assert outcome["repairable"] == len(outcome["checked"])
    assert outcome["left"] == []
