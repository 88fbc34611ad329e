import importlib
import os
import stat
import sys
import types

import pytest

import delphinium_eco

SHORT = """violation type: Short
\tsrcs: net:u_core.u_pipe.mem_rd_q\\[1\\] net:clknet_leaf_8_u_core.clk_core
\tbbox = (28.1080, 54.4500) - (28.3370, 54.4680) on Layer M2
"""

CORNER = """violation type: Corner Spacing
\tsrcs: net:u_core.mem_rdata\\[20\\] net:eco_net_827
\tbbox = (27.4910, 15.5880) - (27.4940, 15.6060) on Layer M2
"""

# a false marker of one pass, at the edge of one of its tiles
EDGE = """violation type: Metal Spacing
\tsrcs: net:net697
\tbbox = (30.1910, 54.9900) - (30.1990, 55.0080) on Layer M2
"""


@pytest.fixture
def physical(monkeypatch):
    monkeypatch.setitem(sys.modules, "odb", types.ModuleType("odb"))
    # the physical module binds odb when first imported, so it is loaded against the stand-in
    sys.modules.pop("delphinium_eco.physical", None)
    yield importlib.import_module("delphinium_eco.physical")
    sys.modules.pop("delphinium_eco.physical", None)
    if hasattr(delphinium_eco, "physical"):
        delattr(delphinium_eco, "physical")


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return str(path)


# reports

def test_a_report_gives_each_marker_with_its_nets_layer_and_box(physical, tmp_path):
    markers = physical.read_markers(write(tmp_path, "check.rpt", SHORT + CORNER))
    assert [marker.rule for marker in markers] == ["Short", "Corner Spacing"]
    short = markers[0]
    assert short.layer == "M2"
    assert short.sources == ("clknet_leaf_8_u_core.clk_core", "u_core.u_pipe.mem_rd_q[1]")
    assert short.box == (28.108, 54.45, 28.337, 54.468)
    assert short.describe() == ("Short/M2: clknet_leaf_8_u_core.clk_core and "
                                "u_core.u_pipe.mem_rd_q[1] at 28.223 54.459 um")


def test_an_empty_report_has_no_marker(physical, tmp_path):
    assert physical.read_markers(write(tmp_path, "check.rpt", "")) == []


def test_a_missing_report_fails(physical, tmp_path):
    with pytest.raises(physical.PhysicalError, match="does not exist"):
        physical.read_markers(str(tmp_path / "check.rpt"))


@pytest.mark.parametrize("text, message", [
    (SHORT + "\tvictims: net:a\n", "unreadable marker line"),
    (SHORT.replace("on Layer M2", "on M2"), "unreadable bbox line"),
    ("violation type: Short\n\tsrcs: net:a net:b\n", "has no bbox line"),
    ("\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer M2\n", "line outside a marker"),
])
def test_a_report_with_a_line_it_cannot_read_fails(physical, tmp_path, text, message):
    with pytest.raises(physical.PhysicalError, match=message):
        physical.read_markers(write(tmp_path, "check.rpt", text))


# counting

def test_a_marker_counts_only_where_both_passes_show_it(physical, tmp_path):
    first = physical.read_markers(write(tmp_path, "first.rpt", SHORT + CORNER + EDGE))
    second = physical.read_markers(write(tmp_path, "second.rpt", CORNER + SHORT))
    assert [marker.rule for marker in physical.confirmed(first, second)] == ["Short", "Corner Spacing"]


def test_a_marker_of_the_same_nets_elsewhere_does_not_confirm(physical, tmp_path):
    first = physical.read_markers(write(tmp_path, "first.rpt", SHORT))
    moved = SHORT.replace("(28.1080, 54.4500) - (28.3370, 54.4680)", "(12.0000, 4.0000) - (12.2000, 4.0180)")
    second = physical.read_markers(write(tmp_path, "second.rpt", moved))
    assert physical.confirmed(first, second) == []


# region

def test_the_region_covers_every_box_with_the_margin_inside_the_die(physical):
    die = (0, 0, 43909, 63864)
    boxes = [(27810, 54270, 28458, 54540), None, (1000, 500, 1200, 800)]
    assert physical.check_region(boxes, die, 2000) == (0, 0, 30458, 56540)


def test_nothing_touched_gives_no_region(physical):
    assert physical.check_region([None], (0, 0, 100, 100), 10) is None
    assert physical.check_region([], (0, 0, 100, 100), 10) is None


# clearance

SPACING = {"M1": 18, "V1": 18, "M2": 18}
ACCESS = {"M1": "M2"}


def held_clock(physical):
    index = physical.BoxIndex(bucket=1000)
    index.add("M2", (27540, 54450, 28566, 54468), "clknet_leaf_8")
    return index


def test_a_pin_under_a_held_wire_is_a_fault(physical):
    # the M2 shape of an XNOR2x1 pin B, placed under a held clock wire
    shapes = [("M2", (28108, 54450, 28337, 54468), "B")]
    faults = physical.clearance_faults(shapes, held_clock(physical), SPACING, ACCESS)
    assert faults == [("B", "M2", "clknet_leaf_8", (27540, 54450, 28566, 54468))]


def test_a_pin_closer_than_the_spacing_is_a_fault_and_one_at_the_spacing_is_not(physical):
    index = held_clock(physical)
    near = [("M2", (28108, 54486 - 36 + 30, 28337, 54504 - 36 + 30), "B")]
    clear = [("M2", (28108, 54486, 28337, 54504), "B")]
    assert physical.clearance_faults(near, index, SPACING, ACCESS)
    assert physical.clearance_faults(clear, index, SPACING, ACCESS) == []


def test_a_held_wire_over_an_m1_pin_covers_its_access(physical):
    pin = [("M1", (28314, 54388, 28332, 54470), "B")]
    obstruction = [("M1", (28314, 54388, 28332, 54470), "obstruction")]
    index = held_clock(physical)
    assert physical.clearance_faults(pin, index, SPACING, ACCESS) == [
        ("B", "M2", "clknet_leaf_8", (27540, 54450, 28566, 54468))]
    assert physical.clearance_faults(obstruction, index, SPACING, ACCESS) == []


def test_the_index_finds_a_box_across_bucket_edges(physical):
    index = physical.BoxIndex(bucket=1000)
    index.add("M2", (2980, 10, 2999, 28), "n")
    assert index.near("M2", (3005, 10, 3030, 28), 18) == {((2980, 10, 2999, 28), "n")}
    assert index.near("M3", (3005, 10, 3030, 28), 18) == set()
    assert physical.box_gap((0, 0, 10, 10), (13, 14, 20, 20)) == 5.0


# the checker process

FAKE_OPENROAD = """#!{python}
import os, re, sys
script = open(sys.argv[-1]).read()
passes = re.search(r"foreach {{tile file name}} {{(.*)}} {{", script).group(1)
items = re.findall(r"(\\S+) {{(.*?)}} (\\S+)", passes)
reports = os.environ["FAKE_REPORTS"].split("|")
counts = os.environ.get("FAKE_COUNTS", "").split("|")
for number, (tile, path, name) in enumerate(items):
    text = reports[number].replace("\\\\n", "\\n").replace("\\\\t", "\\t")
    open(path, "w").write(text)
    if number < len(counts) and counts[number] != "":
        print("MARKERS", name, counts[number])
sys.exit(int(os.environ.get("FAKE_STATUS", "0")))
"""


@pytest.fixture
def fake_openroad(tmp_path, monkeypatch):
    folder = tmp_path / "bin"
    folder.mkdir()
    program = folder / "openroad"
    program.write_text(FAKE_OPENROAD.format(python=sys.executable))
    program.chmod(program.stat().st_mode | stat.S_IEXEC)
    monkeypatch.setenv("PATH", f"{folder}{os.pathsep}{os.environ.get('PATH', '')}")

    def scenario(reports, counts, status=0):
        monkeypatch.setenv("FAKE_REPORTS", "|".join(
            text.replace("\n", "\\n").replace("\t", "\\t") for text in reports))
        monkeypatch.setenv("FAKE_COUNTS", "|".join(str(count) for count in counts))
        monkeypatch.setenv("FAKE_STATUS", str(status))
    return scenario


def test_the_check_counts_the_markers_both_passes_show(physical, tmp_path, fake_openroad):
    fake_openroad([SHORT + EDGE, SHORT], [2, 1])
    markers = physical.check_routing(str(tmp_path / "result.odb"), (0, 0, 100, 100), str(tmp_path), 2)
    assert [marker.rule for marker in markers] == ["Short"]
    assert (tmp_path / "routing_check.rpt").read_text().startswith("Short/M2: ")
    script = (tmp_path / "check_routing.tcl").read_text()
    assert "-box {0 0 100 100}" in script and "set_thread_count 2" in script


def test_a_clean_check_counts_zero(physical, tmp_path, fake_openroad):
    fake_openroad(["", ""], [0, 0])
    assert physical.check_routing(str(tmp_path / "result.odb"), (0, 0, 1, 1), str(tmp_path), 1) == []


@pytest.mark.parametrize("reports, counts, status, message", [
    ([SHORT, SHORT], [2, 1], 0, "holds 1 markers where the checker found 2"),
    ([SHORT, SHORT], [1], 0, "did not finish its 17.0 um pass"),
    ([SHORT, SHORT], [1, 1], 1, "failed with status 1"),
    ([SHORT + "garbage\n", SHORT], [1, 1], 0, "unreadable marker line"),
])
def test_a_check_that_cannot_run_or_be_read_fails(physical, tmp_path, fake_openroad,
                                                  reports, counts, status, message):
    fake_openroad(reports, counts, status)
    with pytest.raises(physical.PhysicalError, match=message):
        physical.check_routing(str(tmp_path / "result.odb"), (0, 0, 1, 1), str(tmp_path), 1)


def test_a_check_without_openroad_fails(physical, tmp_path, monkeypatch):
    monkeypatch.setenv("PATH", str(tmp_path))
    with pytest.raises(physical.PhysicalError, match="not on PATH"):
        physical.check_routing(str(tmp_path / "result.odb"), (0, 0, 1, 1), str(tmp_path), 1)
