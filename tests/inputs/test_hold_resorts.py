import json
import os
import shutil
import subprocess
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CONFIG = ROOT / "tests" / "cases" / "core" / "eco_ci.toml"
SCRIPT = Path(__file__).with_name("hold_resorts.py")
TIMEOUT_S = 600


def run_case(case, folder):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not on PATH")
    database = os.path.normpath(CONFIG.parent / tomllib.loads(CONFIG.read_text())["design"]["odb"])
    if not os.path.isfile(database):
        pytest.fail(f"the CI block's start {database} is missing; build it with the stock flow first")
    result = folder / f"{case}.json"
    environment = dict(os.environ, PYTHONHASHSEED="0", TMPDIR="/tmp")
    run = subprocess.run(["openroad", "-python", "-no_splash", "-no_init", "-exit", str(SCRIPT),
                          str(ROOT), case, str(CONFIG), str(result)],
                         capture_output=True, text=True, timeout=TIMEOUT_S, env=environment)
    assert run.returncode == 0 and result.is_file(), run.stdout[-3000:] + run.stderr[-3000:]
    return json.loads(result.read_text())


@pytest.fixture(scope="module")
def setup_room(tmp_path_factory):
    return run_case("setup_room", tmp_path_factory.mktemp("setup_room"))


@pytest.fixture(scope="module")
def shift(tmp_path_factory):
    return run_case("shift", tmp_path_factory.mktemp("shift"))


# setup room handed back

def test_the_cut_endpoint_lacks_room_at_every_point_and_split(setup_room):
    before = setup_room["before"]
    assert before["reason"] == "no_setup_room", f"endpoints tried and their reasons: {setup_room.get('tried')}"
    assert setup_room["endpoint"] in before["blocked"]
    assert all(split["failure"] == "setup_room" for split in before["proof"]["splits"])


def test_the_blocking_paths_are_offered_to_the_setup_pass(setup_room):
    offer = setup_room["offer"]
    assert offer["points"]
    assert all(point["lacking_ps"] > 0 for point in offer["points"])


def test_every_failing_endpoint_of_the_start_is_screened_for_a_setup_move(setup_room):
    # the setup moves found are Vt swaps of registers on other paths, none of which gives the cut endpoint
    # the room it lacks, so the case below is one that the offer loses
    screened = setup_room["screened"]
    assert screened["endpoints"] >= 10
    assert all(gain >= 0.0 for _, gain in screened["best"])


def test_no_setup_room_stands_with_the_offer_in_its_proof(setup_room):
    offer = setup_room["offer"]
    # the hold stage runs again exactly when the offer made setup edits
    assert offer["again"] is (offer["setup_edits"] > 0)
    after = setup_room["after"]
    assert after["reason"] == "no_setup_room"
    assert setup_room["endpoint"] in after["still_blocked"]
    recorded = after["proof"]["offered_to_setup"]
    assert recorded["points"] == offer["points"]


# shifted neighbours

def test_the_endpoint_beside_a_ram_has_no_free_site(shift):
    assert shift["runs_cut"] > 0
    assert shift["ram_gap_um"] < 5.0
    assert shift["without_neighbours"]["fixes"] == 0
    # with no neighbour asked to move, the missing site excuses nothing
    assert shift["without_neighbours"]["reason"] == "no_candidate"
    assert shift["without_neighbours"]["not_tried"]


def test_a_shifted_neighbour_gives_the_endpoint_beside_a_ram_a_site(shift):
    found = shift["with_neighbours"]
    assert found["reason"] == "fixed"
    assert found["fixes"] and all(fix["shifts"] for fix in found["fixes"])
    assert all(0 < move <= 5.0 for move in shift["edits"]["move_um"])


def test_the_moved_neighbours_are_placed_as_planned_and_rerouted(shift):
    assert shift["edits"]["inserts"] == 1 and shift["edits"]["moves"] >= 1, shift["edits"]
    assert shift["overlaps"] == []
    assert shift["placed_as_planned"] is True
    assert all(value == 0 for value in shift["new_cells_moved_dbu"].values())
    assert shift["touched"]["moved_nets_rerouted"] is True
    assert len(shift["touched"]["kept"]) == shift["edits"]["moves"]


def test_the_moves_replay_from_the_change_list(shift):
    assert len(shift["change_list_moves"]) == shift["edits"]["moves"]
    for line in shift["change_list_moves"]:
        words = line.split()
        assert words[3] == words[4]
    assert shift["replayed_in_place"] is True
