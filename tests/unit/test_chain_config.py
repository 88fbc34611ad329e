import dataclasses
import tomllib

import pytest

from delphinium_eco.config import InputError, load
from delphinium_eco.estimate import Policy

MINIMAL = """
[design]
odb = "in/6_final.odb"
netlist = "in/6_final.v"

[[corner]]
name = "slow"
role = "slow"
liberty = ["lib/slow.lib"]
spef = "spef/slow.spef"
rc = "rules/rc.rules"

[[corner]]
name = "fast"
role = "fast"
liberty = ["lib/fast.lib"]
spef = "spef/fast.spef"
rc = "rules/rc.rules"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
"""


def loaded(tmp_path, text):
    path = tmp_path / "eco.toml"
    path.write_text(text)
    return load(str(path), environment={})


def test_max_chain_defaults_to_six(tmp_path):
    assert loaded(tmp_path, MINIMAL).cells.max_chain == 6


def test_max_chain_is_read_from_cells(tmp_path):
    assert loaded(tmp_path, MINIMAL + "\n[cells]\nmax_chain = 3\n").cells.max_chain == 3


@pytest.mark.parametrize("value", ['"6"', "2.5", "true", "-1", "[3]"])
def test_bad_max_chain_is_refused_naming_file_and_key(tmp_path, value):
    path = tmp_path / "eco.toml"
    path.write_text(MINIMAL + f"\n[cells]\nmax_chain = {value}\n")
    with pytest.raises(InputError) as caught:
        load(str(path), environment={})
    messages = caught.value.messages
    assert [message for message in messages
            if str(path) in message and "max_chain" in message.replace(str(path), "")], messages
    assert not [message for message in messages if "unknown key" in message], messages


def test_printed_configuration_holds_max_chain(tmp_path):
    config = loaded(tmp_path, MINIMAL + "\n[cells]\nmax_chain = 3\n")
    assert tomllib.loads(config.to_toml())["cells"]["max_chain"] == 3


def test_policy_takes_max_chain_from_cells(tmp_path):
    assert Policy().max_chain == 6
    assert Policy.from_config({}).max_chain == 6
    assert Policy.from_config({"cells": {"max_chain": 2}}).max_chain == 2
    config = loaded(tmp_path, MINIMAL + "\n[cells]\nmax_chain = 3\n")
    assert Policy.from_config(dataclasses.asdict(config)).max_chain == 3
