import tomllib
from pathlib import Path

CORE = Path(__file__).resolve().parents[2] / "tests" / "cases" / "core"
# the netlist drop runs with the core's configuration, and only its own start may differ
INPUTS = {"design.odb", "design.netlist", "corner.spef"}


def differences(first, second, where=""):
    """Keys at which two run configurations differ, their input paths left out."""
    plain = ".".join(part.split("[")[0] for part in where.split("."))
    if plain in INPUTS:
        return []
    if isinstance(first, dict) and isinstance(second, dict):
        found = []
        for key in list(first) + [key for key in second if key not in first]:
            place = f"{where}.{key}" if where else key
            if key not in first or key not in second:
                found.append(f"{place}: only in the {'second' if key not in first else 'first'}")
            else:
                found += differences(first[key], second[key], place)
        return found
    if isinstance(first, list) and isinstance(second, list) and all(isinstance(item, dict) for item in first + second):
        if len(first) != len(second):
            return [f"{where}: {len(first)} tables against {len(second)}"]
        return [line for index, (one, other) in enumerate(zip(first, second))
                for line in differences(one, other, f"{where}[{index}]")]
    return [] if first == second else [f"{where}: {first!r} against {second!r}"]


def read(path):
    return tomllib.loads(Path(path).read_text())


def test_the_drop_configuration_differs_from_the_core_only_in_its_inputs():
    assert differences(read(CORE / "eco.toml"), read(CORE / "eco_drop.toml")) == []


def test_a_changed_margin_in_a_copy_is_reported(tmp_path):
    copy = tmp_path / "eco_drop.toml"
    text = (CORE / "eco_drop.toml").read_text()
    assert "hold_ps = 15.1" in text
    copy.write_text(text.replace("hold_ps = 15.1", "hold_ps = 12.0"))
    assert differences(read(CORE / "eco.toml"), read(copy)) == ["margins.hold_ps: 15.1 against 12.0"]


def test_a_key_added_to_one_corner_is_reported():
    core = read(CORE / "eco.toml")
    drop = read(CORE / "eco_drop.toml")
    drop["corner"][1]["probe"] = 1
    assert differences(core, drop) == ["corner[1].probe: only in the second"]


def test_other_paths_count_and_input_paths_do_not():
    core = read(CORE / "eco.toml")
    drop = read(CORE / "eco_drop.toml")
    drop["corner"][0]["spef"] = "elsewhere/start.spef"
    drop["design"]["odb"] = "elsewhere/6_final.odb"
    assert differences(core, drop) == []
    drop["corner"][0]["rc"] = "elsewhere/rcx.rules"
    drop["design"]["lef"] = drop["design"]["lef"][:1]
    assert differences(core, drop) == [f"design.lef: {core['design']['lef']!r} against {drop['design']['lef']!r}",
                                       f"corner[0].rc: {core['corner'][0]['rc']!r} against 'elsewhere/rcx.rules'"]
