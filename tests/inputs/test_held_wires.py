import json
import os
import shutil
import subprocess
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BASE = ROOT / "tests" / "cases" / "core" / "eco_ci.toml"
SCRIPT = Path(__file__).with_name("held_wires.py")


@pytest.fixture(scope="module")
def outcome(tmp_path_factory):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    database = os.path.normpath(BASE.parent / tomllib.loads(BASE.read_text())["design"]["odb"])
    if not os.path.isfile(database):
        pytest.fail(f"the CI block's start {database} is missing; build it with the stock flow first")
    result = tmp_path_factory.mktemp("held") / "outcome.json"
    run = subprocess.run(["openroad", "-python", "-no_splash", "-no_init", "-exit", str(SCRIPT),
                          str(ROOT), database, str(result)], capture_output=True, text=True, timeout=600)
    assert run.returncode == 0 and result.is_file(), run.stdout[-2000:] + run.stderr[-2000:]
    return json.loads(result.read_text())


def test_the_start_has_clock_nets_to_hold(outcome):
    assert outcome["held"] > 10


def test_held_wires_of_the_input_compare_equal(outcome):
    assert outcome["untouched"] == []


def test_a_routing_session_gives_every_held_net_its_wires_and_pins_back(outcome):
    assert outcome["special_during"] == outcome["held"]
    assert outcome["after_session"] == []
    assert outcome["pins_lost"] == []


def test_a_held_net_that_lost_its_wire_is_reported(outcome):
    assert outcome["after_rip_up"] == [outcome["victim"]]
