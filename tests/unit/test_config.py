import pytest

from delphinium_eco.config import InputError, load

CORNERS = """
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
"""

MINIMAL = """
[design]
odb = "in/6_final.odb"
netlist = "in/6_final.v"
""" + CORNERS + """
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
"""


def refusal(tmp_path, text):
    path = tmp_path / "eco.toml"
    path.write_text(text)
    with pytest.raises(InputError) as caught:
        load(str(path), environment={})
    return str(path), caught.value.messages


def named(messages, path, *words):
    # the words are looked for outside the path, which holds the test's own name
    return [message for message in messages
            if path in message and all(word in message.replace(path, "") for word in words)]


def test_unknown_key_is_refused_naming_file_and_key(tmp_path):
    path, messages = refusal(tmp_path, MINIMAL + "\n[margins]\nsetup_ns = 0.005\n")
    assert named(messages, path, "setup_ns")


def test_unknown_table_is_refused_naming_file_and_key(tmp_path):
    path, messages = refusal(tmp_path, MINIMAL + "\n[repair]\nthreads = 4\n")
    assert named(messages, path, "repair")


def test_missing_required_key_is_refused_naming_file_and_key(tmp_path):
    path, messages = refusal(tmp_path, MINIMAL.replace('spef = "spef/fast.spef"\n', ""))
    assert named(messages, path, "fast", "spef")


def test_missing_design_database_is_refused_naming_file_and_key(tmp_path):
    path, messages = refusal(tmp_path, MINIMAL.replace('odb = "in/6_final.odb"\n', ""))
    assert named(messages, path, "odb")


def test_missing_fast_corner_is_refused_naming_file_and_role(tmp_path):
    text = MINIMAL.replace('role = "fast"', 'role = "slow"')
    path, messages = refusal(tmp_path, text)
    assert named(messages, path, "corner", "fast")


def test_corner_without_role_is_refused_naming_file_and_key(tmp_path):
    path, messages = refusal(tmp_path, MINIMAL.replace('role = "fast"\n', ""))
    assert named(messages, path, "role")


def test_defaults_are_applied(tmp_path):
    path = tmp_path / "eco.toml"
    path.write_text(MINIMAL)
    config = load(str(path), environment={})
    assert config.margins.setup_ps == 5.0
    assert config.margins.hold_ps == 5.0
    assert config.margins.slew_pct == 5.0
    assert config.margins.cap_pct == 5.0
    assert config.margins.floor_ps == 2.0
    assert config.area.budget_pct == 3.0
    assert config.physical.site_radius_um == 20.0
    assert config.physical.max_displacement_um == 5.0
    assert config.physical.max_commits == 4
    assert config.physical.threads == 8
    assert config.physical.max_routing_layer == "M7"
    assert config.run.batch_size == 300
    assert config.protect.macro_pin_nets is False
    assert config.design.lef == []
    assert config.corner("slow").rc_corner == 0
    assert config.mode("func").vars == {}


def test_relative_paths_count_from_the_file_folder(tmp_path):
    folder = tmp_path / "case"
    folder.mkdir()
    path = folder / "eco.toml"
    path.write_text(MINIMAL)
    config = load(str(path), environment={})
    assert config.design.odb == str(folder / "in" / "6_final.odb")
    assert config.corner("fast").spef == str(folder / "spef" / "fast.spef")


def test_scenes_pair_every_mode_with_every_corner(tmp_path):
    path = tmp_path / "eco.toml"
    path.write_text(MINIMAL + '\n[[mode]]\nname = "alt"\nsdc = ["sdc/alt.sdc"]\n')
    names = sorted(scene.name for scene in load(str(path), environment={}).scenes())
    assert names == ["alt/fast", "alt/slow", "func/fast", "func/slow"]
