import importlib
import json
import os
import re
import stat
import sys
import types

import pytest

import delphinium_eco
from delphinium_eco import checks, run
from delphinium_eco.config import Config, Corner, Design, InputError, Mode, load
from delphinium_eco.session import Session
from delphinium_eco.split import Split, restricted


@pytest.fixture
def physical(monkeypatch):
    monkeypatch.setitem(sys.modules, "odb", types.ModuleType("odb"))
    sys.modules.pop("delphinium_eco.physical", None)
    yield importlib.import_module("delphinium_eco.physical")
    sys.modules.pop("delphinium_eco.physical", None)
    if hasattr(delphinium_eco, "physical"):
        delattr(delphinium_eco, "physical")


# run configuration

def configuration(slow="", fast=""):
    return f"""
[design]
odb = "in/6_final.odb"
netlist = "in/6_final.v"

[[corner]]
name = "slow"
role = "slow"
liberty = ["lib/slow.lib"]
spef = "spef/slow.spef"
rc = "rules/rc.rules"
{slow}

[[corner]]
name = "fast"
role = "fast"
liberty = ["lib/fast.lib"]
spef = "spef/fast.spef"
rc = "rules/rc.rules"
{fast}

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
"""


def loaded(tmp_path, text):
    path = tmp_path / "eco.toml"
    path.write_text(text)
    return load(str(path), environment={})


def refused(tmp_path, text, key):
    path = tmp_path / "eco.toml"
    path.write_text(text)
    with pytest.raises(InputError) as caught:
        load(str(path), environment={})
    # the key is looked for outside the path, which holds the test's own name
    return [message for message in caught.value.messages
            if str(path) in message and key in message.replace(str(path), "")]


def test_corner_extraction_settings_default_to_unit_scales_and_no_cuts(tmp_path):
    config = loaded(tmp_path, configuration())
    for corner in config.corners:
        assert corner.cap_scale == 1.0
        assert corner.res_scale == 1.0
        assert corner.cut_ohms == {}
    config.corners[0].cut_ohms["V1"] = 1.0
    assert config.corners[1].cut_ohms == {}


def test_corner_extraction_settings_are_read_as_numbers(tmp_path):
    text = configuration(slow="cap_scale = 1.12\nres_scale = 2\ncut_ohms = { V1 = 4.5, V2 = 0, TopVia1 = 3 }",
                         fast="cap_scale = 0.88")
    slow, fast = loaded(tmp_path, text).corners
    assert (slow.cap_scale, slow.res_scale) == (1.12, 2.0)
    assert isinstance(slow.res_scale, float)
    assert slow.cut_ohms == {"V1": 4.5, "V2": 0.0, "TopVia1": 3.0}
    assert all(isinstance(value, float) for value in slow.cut_ohms.values())
    assert (fast.cap_scale, fast.res_scale, fast.cut_ohms) == (0.88, 1.0, {})


@pytest.mark.parametrize("key", ["cap_scale", "res_scale"])
@pytest.mark.parametrize("value", ["0", "0.0", "-0.5", "-2", '"1.1"', "true", "[1.1]", "{ value = 1.1 }"])
def test_a_scale_that_is_not_a_positive_number_is_refused(tmp_path, key, value):
    text = configuration(slow=f"{key} = {value}")
    assert refused(tmp_path, text, f"corner slow.{key}")


def test_a_bad_scale_of_the_second_corner_names_that_corner(tmp_path):
    text = configuration(fast="res_scale = -1.0")
    assert refused(tmp_path, text, "corner fast.res_scale")
    assert not refused(tmp_path, text, "corner slow")


@pytest.mark.parametrize("value", ["{ V1 = -0.5 }", "{ V1 = 4.5, V2 = -1 }", '{ V1 = "4.5" }', "{ V1 = true }",
                                   "{ V1 = [4.5] }", "4.5", '["V1", 4.5]'])
def test_a_cut_resistance_that_is_not_a_number_of_zero_or_more_is_refused(tmp_path, value):
    text = configuration(slow=f"cut_ohms = {value}")
    assert refused(tmp_path, text, "corner slow.cut_ohms")


@pytest.mark.parametrize("key", ["cap_scale", "res_scale"])
def test_a_scale_of_nan_is_refused(tmp_path, key):
    text = configuration(slow=f"{key} = nan")
    assert refused(tmp_path, text, f"corner slow.{key}")


def test_a_cut_resistance_of_nan_is_refused(tmp_path):
    text = configuration(slow="cut_ohms = { V1 = nan }")
    assert refused(tmp_path, text, "corner slow.cut_ohms")


# SPEF unit scaling

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DATE "Thu Jan  1 00:00:00 2026"
*VENDOR "The OpenROAD Project"
*PROGRAM "OpenROAD"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def spef_body(nets):
    lines = ["*NAME_MAP", ""] + [f"*{index} n{index}" for index in range(1, nets + 1)] + [""]
    for index in range(1, nets + 1):
        lines += [f"*D_NET *{index} 0.00{index % 9 + 1}2", "*CONN", f"*I u{index}:Y O *C 1.5 2.5 *L 0 *D INVx1",
                  f"*I u{index + 1}:A I *C 7.5 2.5 *L 0.0006", "*CAP", f"1 *{index}:1 0.000{index % 7 + 1}",
                  f"2 u{index + 1}:A 1.25e-04", "*RES", f"1 u{index}:Y *{index}:1 12.{index}",
                  f"2 *{index}:1 u{index + 1}:A 3.5E+01", "*END", ""]
    return "\n".join(lines) + "\n"


def unit(text, key):
    match = re.search(r"^\*" + key + r"\s+(\S+)\s+(\S+)\s*$", text, re.MULTILINE)
    return float(match.group(1)), match.group(2)


def test_scaling_rewrites_the_two_unit_lines_and_nothing_else(physical, tmp_path):
    original = HEADER + spef_body(80)
    assert len(original) > 3 * 4096
    path = tmp_path / "slow.spef"
    path.write_text(original)

    physical.scale_units(str(path), 1.12, 0.85)

    scaled = path.read_text()
    assert unit(scaled, "C_UNIT") == (pytest.approx(1.12), "PF")
    assert unit(scaled, "R_UNIT") == (pytest.approx(0.85), "OHM")
    before = original.splitlines(keepends=True)
    after = scaled.splitlines(keepends=True)
    assert len(after) == len(before)
    changed = [index for index, (old, new) in enumerate(zip(before, after)) if old != new]
    assert [before[index] for index in changed] == ["*C_UNIT 1 PF\n", "*R_UNIT 1 OHM\n"]
    assert not os.path.exists(str(path) + ".scaled")


def test_scaling_multiplies_the_unit_that_the_file_states(physical, tmp_path):
    path = tmp_path / "slow.spef"
    path.write_text(HEADER.replace("*C_UNIT 1 PF", "*C_UNIT  1.0   FF").replace("*R_UNIT 1 OHM", "*R_UNIT 1 KOHM")
                    + spef_body(2))

    physical.scale_units(str(path), 0.5, 1.25)

    text = path.read_text()
    assert unit(text, "C_UNIT") == (pytest.approx(0.5), "FF")
    assert unit(text, "R_UNIT") == (pytest.approx(1.25), "KOHM")


def test_a_unit_scale_of_one_leaves_its_line_as_written(physical, tmp_path):
    path = tmp_path / "slow.spef"
    path.write_text(HEADER + spef_body(2))

    physical.scale_units(str(path), 1.0, 2.0)

    text = path.read_text()
    assert "\n*C_UNIT 1 PF\n" in text
    assert unit(text, "R_UNIT") == (pytest.approx(2.0), "OHM")


@pytest.mark.parametrize("text", [HEADER + spef_body(2), spef_body(2)], ids=["units", "bare"])
def test_scales_of_one_leave_the_file_untouched(physical, tmp_path, text):
    path = tmp_path / "slow.spef"
    path.write_text(text)
    before = os.stat(path)

    physical.scale_units(str(path), 1.0, 1.0)

    after = os.stat(path)
    assert (after.st_ino, after.st_mtime_ns) == (before.st_ino, before.st_mtime_ns)
    assert path.read_text() == text
    assert os.listdir(tmp_path) == ["slow.spef"]


def test_scaling_keeps_the_line_ends_of_the_file(physical, tmp_path):
    original = (HEADER + spef_body(2)).replace("\n", "\r\n").encode()
    path = tmp_path / "slow.spef"
    path.write_bytes(original)

    physical.scale_units(str(path), 1.12, 1.0)

    scaled = path.read_bytes()
    assert b"*C_UNIT 1.12 PF\r\n" in scaled
    assert scaled == original.replace(b"*C_UNIT 1 PF\r\n", b"*C_UNIT 1.12 PF\r\n")


@pytest.mark.parametrize("missing, cap_scale, res_scale", [
    ("*C_UNIT 1 PF\n", 1.1, 1.0),
    ("*R_UNIT 1 OHM\n", 1.0, 1.1),
    ("*C_UNIT 1 PF\n*R_UNIT 1 OHM\n", 0.9, 0.9),
])
def test_a_spef_without_the_unit_line_to_scale_is_refused(physical, tmp_path, missing, cap_scale, res_scale):
    text = HEADER.replace(missing, "") + spef_body(2)
    path = tmp_path / "slow.spef"
    path.write_text(text)

    with pytest.raises(physical.PhysicalError, match="UNIT"):
        physical.scale_units(str(path), cap_scale, res_scale)

    assert path.read_text() == text


# extraction in a child process

def fake_openroad(monkeypatch, tmp_path):
    folder = tmp_path / "bin"
    folder.mkdir()
    calls = tmp_path / "calls.jsonl"
    program = folder / "openroad"
    # the child writes a SPEF whose design is named after the script that made it
    program.write_text(f"""#!{sys.executable}
import json, os, re, sys
script = sys.argv[-1]
with open({str(calls)!r}, "a") as log:
    log.write(json.dumps({{"arguments": sys.argv[1:], "folder": os.getcwd()}}) + "\\n")
text = open(script).read()
target = re.search(r"^write_spef \\{{(.*)\\}}$", text, re.MULTILINE).group(1)
with open(target, "w") as spef:
    spef.write({HEADER!r}.replace('"top"', '"' + os.path.basename(script) + '"') + {spef_body(3)!r})
""")
    program.chmod(program.stat().st_mode | stat.S_IEXEC)
    monkeypatch.setenv("PATH", f"{folder}{os.pathsep}{os.environ.get('PATH', '')}")
    return calls


def invocations(calls):
    return [json.loads(line) for line in calls.read_text().splitlines()] if calls.exists() else []


def rules_files(tmp_path, *names):
    folder = tmp_path / "rules"
    folder.mkdir(exist_ok=True)
    paths = []
    for name in names:
        path = folder / name
        path.write_text("Extraction Rules for OpenRCX\n")
        paths.append(str(path))
    return paths


def made_by(text):
    return re.search(r'^\*DESIGN "(.*)"$', text, re.MULTILINE).group(1)


def test_each_corner_is_extracted_with_its_own_cuts_and_scales(physical, monkeypatch, tmp_path):
    calls = fake_openroad(monkeypatch, tmp_path)
    rules, = rules_files(tmp_path, "rc.rules")
    corners = (("slow", rules, 0, 1.12, 1.3, (("V1", 4.5), ("TopVia1", 2.25))),
               ("fast", rules, 0, 0.88, 1.0, ()))
    folder = tmp_path / "extract"

    paths = physical.extract(str(tmp_path / "commit.odb"), corners, str(folder))

    assert len(invocations(calls)) == 2
    assert sorted(paths) == ["fast", "slow"]
    makers = {name: made_by(open(path).read()) for name, path in paths.items()}
    assert makers["slow"] != makers["fast"]
    slow, fast = ((folder / makers[name]).read_text().splitlines() for name in ("slow", "fast"))

    cuts = {}
    for index, line in enumerate(slow):
        if "setResistance" in line:
            layer = re.search(r"findLayer\s+\{?(\w+)\}?", line).group(1)
            cuts[layer] = (float(re.search(r"setResistance\s+(\S+)", line).group(1)), index)
    assert {layer: ohms for layer, (ohms, _) in cuts.items()} == {"V1": 4.5, "TopVia1": 2.25}
    start = next(index for index, line in enumerate(slow) if line.startswith("read_db "))
    extraction = next(index for index, line in enumerate(slow) if line.startswith("extract_parasitics "))
    assert all(start < index < extraction for _, index in cuts.values())
    assert not any("setResistance" in line for line in fast)
    assert any(line.startswith("extract_parasitics ") for line in fast)

    assert unit(open(paths["slow"]).read(), "C_UNIT") == (pytest.approx(1.12), "PF")
    assert unit(open(paths["slow"]).read(), "R_UNIT") == (pytest.approx(1.3), "OHM")
    assert unit(open(paths["fast"]).read(), "C_UNIT") == (pytest.approx(0.88), "PF")
    assert "\n*R_UNIT 1 OHM\n" in open(paths["fast"]).read()


def test_corners_that_share_every_setting_share_one_extraction(physical, monkeypatch, tmp_path):
    calls = fake_openroad(monkeypatch, tmp_path)
    rules, = rules_files(tmp_path, "rc.rules")
    corners = (("slow", rules, 1, 1.12, 0.9, (("V1", 4.5), ("V2", 3.0))),
               ("fast", rules, 1, 1.12, 0.9, (("V2", 3.0), ("V1", 4.5))))

    paths = physical.extract(str(tmp_path / "commit.odb"), corners, str(tmp_path / "extract"))

    assert len(invocations(calls)) == 1
    assert sorted(paths) == ["fast", "slow"]
    assert os.path.basename(paths["fast"]) == "fast.spef"
    slow, fast = open(paths["slow"]).read(), open(paths["fast"]).read()
    assert slow == fast
    assert unit(fast, "C_UNIT") == (pytest.approx(1.12), "PF")
    assert unit(fast, "R_UNIT") == (pytest.approx(0.9), "OHM")


@pytest.mark.parametrize("setting, value", [
    ("rules", None), ("rules corner", 1), ("cap scale", 1.05), ("res scale", 0.95),
    ("cut value", (("V1", 5.0),)), ("cut layer", (("V1", 4.5), ("V2", 4.5))), ("no cuts", ()),
])
def test_corners_that_differ_in_one_setting_get_their_own_extraction(physical, monkeypatch, tmp_path, setting, value):
    calls = fake_openroad(monkeypatch, tmp_path)
    rules, other = rules_files(tmp_path, "nominal.rules", "other.rules")
    slow = ["slow", rules, 0, 1.0, 1.0, (("V1", 4.5),)]
    fast = list(slow)
    fast[0] = "fast"
    position = {"rules": 1, "rules corner": 2, "cap scale": 3, "res scale": 4}.get(setting, 5)
    fast[position] = other if setting == "rules" else value

    paths = physical.extract(str(tmp_path / "commit.odb"), (tuple(slow), tuple(fast)), str(tmp_path / "extract"))

    assert len(invocations(calls)) == 2
    assert made_by(open(paths["slow"]).read()) != made_by(open(paths["fast"]).read())
    script = (tmp_path / "extract" / made_by(open(paths["fast"]).read())).read_text()
    assert re.search(r"^define_process_corner -ext_model_index %d " % fast[2], script, re.MULTILINE)
    assert "-ext_model_file {%s}" % os.path.abspath(fast[1]) in script


def test_a_three_item_corner_takes_unit_scales_and_no_cuts(physical, monkeypatch, tmp_path):
    calls = fake_openroad(monkeypatch, tmp_path)
    rules, = rules_files(tmp_path, "rc.rules")
    folder = tmp_path / "extract"

    paths = physical.extract(str(tmp_path / "commit.odb"), (("slow", rules, 0), ("fast", rules, 0, 1.0, 1.0, ())),
                             str(folder))

    assert len(invocations(calls)) == 1
    text = open(paths["slow"]).read()
    assert text == open(paths["fast"]).read()
    assert "\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n" in text
    assert "setResistance" not in (folder / made_by(text)).read_text()


def test_a_commit_extracts_with_the_settings_of_the_run_configuration(physical, monkeypatch, tmp_path):
    calls = fake_openroad(monkeypatch, tmp_path)
    rules_files(tmp_path, "rc.rules")
    config = loaded(tmp_path, configuration(slow="cap_scale = 1.12\ncut_ohms = { Via1 = 20.0, Cont = 22.0 }",
                                            fast="res_scale = 0.9"))
    monkeypatch.setattr(physical, "hold_problems", lambda block, held: [])
    monkeypatch.setattr(physical, "capture", lambda block, held: None)
    session = types.SimpleNamespace(block=None, clock_nets=[], protected={}, nets={})
    folder = tmp_path / "extract"

    settings = run.Physical(config, session).settings
    paths = physical.extract(str(tmp_path / "commit.odb"), settings.corners, str(folder))

    assert len(invocations(calls)) == 2
    slow, fast = (open(paths[name]).read() for name in ("slow", "fast"))
    assert unit(slow, "C_UNIT") == (pytest.approx(1.12), "PF")
    assert "\n*R_UNIT 1 OHM\n" in slow
    assert "\n*C_UNIT 1 PF\n" in fast
    assert unit(fast, "R_UNIT") == (pytest.approx(0.9), "OHM")
    script = (folder / made_by(slow)).read_text()
    assert re.search(r"findLayer \{?Cont\}?\]? setResistance 22\.0\b", script)
    assert re.search(r"findLayer \{?Via1\}?\]? setResistance 20\.0\b", script)
    assert "setResistance" not in (folder / made_by(fast)).read_text()


# input check of cut layers

class Layer:
    def __init__(self, kind):
        self.kind = kind

    def getType(self):
        return self.kind


def tech_session(layers):
    tech = types.SimpleNamespace(findLayer=lambda name: Layer(layers[name]) if name in layers else None)
    database = types.SimpleNamespace(getTech=lambda: tech)
    return types.SimpleNamespace(block=types.SimpleNamespace(getDataBase=lambda: database))


LAYERS = {"Cont": "CUT", "Metal1": "ROUTING", "Via1": "CUT", "Metal2": "ROUTING", "TopVia1": "CUT"}


def cut_config(slow=None, fast=None):
    corners = [Corner(name, name, [f"/kit/{name}.lib"], f"/in/{name}.spef", "/kit/rc.rules",
                      cut_ohms=dict(cuts or {}))
               for name, cuts in (("slow", slow), ("fast", fast))]
    return Config(path="/blocks/l2/eco.toml", design=Design("/in/6_final.odb", "/in/6_final.v"),
                  corners=corners, modes=[Mode("func", ["/in/func.sdc"])])


def test_cut_resistances_on_cut_layers_pass_the_check():
    config = cut_config(slow={"Cont": 22.0, "Via1": 20.0}, fast={"TopVia1": 4.0})
    assert checks.extraction_faults(config, tech_session(LAYERS)) == []


def test_a_cut_resistance_on_a_missing_or_routing_layer_is_refused():
    config = cut_config(slow={"Via1": 20.0, "Metal2": 0.1}, fast={"Via9": 2.0})

    faults = checks.extraction_faults(config, tech_session(LAYERS))

    assert len(faults) == 2
    for corner, layer in (("slow", "Metal2"), ("fast", "Via9")):
        assert [fault for fault in faults
                if fault.startswith("/blocks/l2/eco.toml: ") and f"corner {corner}.cut_ohms" in fault
                and layer in fault], (corner, layer, faults)
    assert not [fault for fault in faults if "Via1" in fault]


def quiet_steps(monkeypatch, keep):
    for name in dir(checks):
        if name.endswith("_faults") and name not in ("session_faults", "corner_faults", keep):
            monkeypatch.setattr(checks, name, lambda *arguments: [])


def test_the_session_checks_include_the_cut_layers(monkeypatch):
    quiet_steps(monkeypatch, "extraction_faults")
    config = cut_config(slow={"Metal1": 1.0})
    assert len(checks.session_faults(config, tech_session(LAYERS))) == 1

    monkeypatch.setattr(checks, "extraction_faults", lambda config, session: ["cut layer fault"])
    assert checks.session_faults(config, tech_session(LAYERS)) == ["cut layer fault"]


class Mirror:
    """A timer child of one corner, answering the check as the child does."""

    def __init__(self, config, corner, session):
        self.config = restricted(config, [corner])
        self.session = session

    def call(self, method, *arguments):
        assert method == "check"
        return checks.corner_faults(self.config, self.session)


def test_check_refuses_a_bad_cut_layer_of_any_corner(monkeypatch):
    quiet_steps(monkeypatch, "extraction_faults")
    config = cut_config(slow={"Via1": 20.0}, fast={"Via9": 2.0})
    session = tech_session(LAYERS)
    split = Split.__new__(Split)
    split.config = config
    split.corners = ["slow", "fast"]
    split.local = session
    split.remotes = {"fast": Mirror(config, "fast", session)}

    faults = checks.check(config, split)

    assert [fault for fault in faults if "corner fast.cut_ohms" in fault and "Via9" in fault], faults


# antenna diodes

class MTerm:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind

    def getName(self):
        return self.name

    def getSigType(self):
        return self.kind


class Master:
    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.mterms = [MTerm(pin, signal) for pin, signal in pins]

    def getName(self):
        return self.name

    def getType(self):
        return self.kind

    def getMTerms(self):
        return list(self.mterms)

    def isBlock(self):
        return False


class Net:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name


class ITerm:
    def __init__(self, mterm, net):
        self.mterm = mterm
        self.net = net

    def getMTerm(self):
        return self.mterm

    def getSigType(self):
        return self.mterm.getSigType()

    def getNet(self):
        return self.net


class Instance:
    def __init__(self, name, master, nets):
        self.name = name
        self.master = master
        self.iterms = [ITerm(mterm, Net(nets[mterm.getName()]) if mterm.getName() in nets else None)
                       for mterm in master.getMTerms()]

    def getName(self):
        return self.name

    def getMaster(self):
        return self.master

    def getITerms(self):
        return list(self.iterms)


class BTerm:
    def __init__(self, net):
        self.net = Net(net)

    def getNet(self):
        return self.net

    def getSigType(self):
        return "SIGNAL"


SUPPLIES = [("VDD", "POWER"), ("VSS", "GROUND")]
INVERTER = Master("sg13g2_inv_1", "CORE", [("A", "SIGNAL"), ("Y", "SIGNAL")] + SUPPLIES)
DIODE = Master("sg13g2_antennanp", "CORE_ANTENNACELL", [("A", "SIGNAL")] + SUPPLIES)
TAP = Master("sg13g2_tap_1", "CORE_WELLTAP", SUPPLIES)


def antenna_block():
    instances = [Instance("u1", INVERTER, {"A": "a", "Y": "y"}),
                 Instance("ANTENNA_u1_A", DIODE, {"A": "a"}),
                 Instance("TAP_1", TAP, {})]
    return types.SimpleNamespace(getInsts=lambda: list(instances), getName=lambda: "top")


def antenna_session(tmp_path):
    session = Session.__new__(Session)
    session.block = antenna_block()
    session.config = Config(path=str(tmp_path / "eco.toml"),
                            design=Design(str(tmp_path / "in.odb"), str(tmp_path / "in.v")),
                            corners=[Corner("slow", "slow", [], str(tmp_path / "slow.spef"), str(tmp_path / "rc"))],
                            modes=[Mode("func", [str(tmp_path / "func.sdc")])])
    session.instances = {instance.getName(): instance for instance in session.block.getInsts()}
    session.ports = {"a": BTerm("a"), "y": BTerm("y")}
    return session


def removed_cells(command):
    return re.search(r"write_verilog -remove_cells \{([^}]*)\}", command).group(1).split()


def test_the_commit_counts_antenna_diodes_as_physical_cells(physical):
    masters = physical.physical_only_masters(antenna_block())
    assert "sg13g2_antennanp" in masters
    assert "sg13g2_tap_1" in masters
    assert "sg13g2_inv_1" not in masters


def test_the_commit_writes_its_netlist_without_antenna_diodes(physical, monkeypatch, tmp_path):
    commands = []
    monkeypatch.setattr(physical, "tcl", lambda design, command: commands.append(command) or "")
    design = types.SimpleNamespace(writeDb=lambda path: open(path, "w").close())

    physical.write_design(design, antenna_block(), str(tmp_path / "commit"))

    written = [removed_cells(command) for command in commands if command.startswith("write_verilog")]
    assert len(written) == 1
    assert "sg13g2_antennanp" in written[0]
    assert "sg13g2_inv_1" not in written[0]


def test_the_session_counts_antenna_diodes_as_physical_cells(tmp_path):
    masters = antenna_session(tmp_path).physical_only_masters()
    assert "sg13g2_antennanp" in masters
    assert "sg13g2_tap_1" in masters
    assert "sg13g2_inv_1" not in masters


def test_the_session_writes_its_netlist_without_antenna_diodes(tmp_path):
    session = antenna_session(tmp_path)
    commands = []
    session.tcl = lambda command: commands.append(command) or ""

    session.write_design(str(tmp_path / "out"))

    written = [removed_cells(command) for command in commands if command.startswith("write_verilog")]
    assert len(written) == 1
    assert "sg13g2_antennanp" in written[0]
    assert "sg13g2_inv_1" not in written[0]


def test_the_netlist_check_passes_a_flow_netlist_without_antenna_diodes(tmp_path):
    session = antenna_session(tmp_path)
    netlist = tmp_path / "in.v"
    netlist.write_text("module top (a, y);\n  input a;\n  output y;\n\n  sg13g2_inv_1 u1 (.A(a), .Y(y));\nendmodule\n")

    assert checks.netlist_faults(session.config, session) == []

    session.physical_only_masters = lambda: ["sg13g2_tap_1"]
    faults = checks.netlist_faults(session.config, session)
    assert len(faults) == 1 and "ANTENNA_u1_A" in faults[0]
