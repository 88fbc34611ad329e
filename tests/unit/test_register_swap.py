import numpy as np

from delphinium_eco.estimate import Policy, Predictor
from delphinium_eco.liberty import Library
from delphinium_eco.setup import SetupSearch
from delphinium_eco.worth import arc_worth
from small_design import PS, SmallDesign, near, scenes, timing_graph

POLICY = Policy(vt_groups=(("_R", "_L", "_SL"),))


def kit(asap7_nldm):
    files = {"slow": "SS", "fast": "FF"}
    libraries = {}
    for corner, kind in files.items():
        paths = [str(path) for vt in ("RVT", "LVT", "SLVT") for family in ("SEQ", "INVBUF")
                 for path in asap7_nldm.glob(f"asap7sc7p5t_{family}_{vt}_{kind}_nldm_*.lib*")]
        libraries[corner] = Library.load(sorted(paths), cache_dir="")
    return libraries


def capture_design(libraries):
    design = SmallDesign(libraries, slew=20 * PS, wire_um=1.0)
    design.add("drv", "BUFx2_ASAP7_75t_SL")
    design.add("ff", "DFFHQx4_ASAP7_75t_R", at=(2.0, 0.0))
    design.add("clkbuf", "BUFx4_ASAP7_75t_R")
    design.add("next", "BUFx2_ASAP7_75t_R", at=(4.0, 0.0))
    design.connect("d", "drv/Y", ["ff/D"])
    design.connect("clk", "clkbuf/Y", ["ff/CLK"])
    design.connect("q", "ff/Q", ["next/A"])
    design.protected.update({"ff/CLK", "clkbuf/Y", "clkbuf/A", "clk"})
    return design


def test_a_faster_capturing_register_gains_its_setup_time_at_its_data_pin(asap7_nldm):
    libraries = kit(asap7_nldm)
    design = capture_design(libraries)
    predictor = Predictor(design, libraries, POLICY)
    candidate, problems = predictor.master_change("ff", "DFFHQx4_ASAP7_75t_SL", scenes(), purpose="setup",
                                                  move="vt_swap")
    assert not problems
    slow = libraries["slow"]
    old = [arc for arc in slow.cell("DFFHQx4_ASAP7_75t_R").checks("D") if arc.timing_type == "setup_rising"][0]
    new = [arc for arc in slow.cell("DFFHQx4_ASAP7_75t_SL").checks("D") if arc.timing_type == "setup_rising"][0]
    expected = old.constraint(20 * PS, 20 * PS) - new.constraint(20 * PS, 20 * PS)
    assert expected > 5 * PS
    gain = candidate.setup_delta["func/slow"]["ff/D"]
    # the larger data pin slows the driver a little, which the gain pays for
    assert 0.0 < gain < expected
    assert gain == near(expected, rel=0.1)
    # a shorter setup time comes with a longer hold time, charged at the same pin
    assert candidate.hold_delta["func/fast"]["ff/D"] < 0.0


def search(design, libraries, endpoint_slack):
    graph = timing_graph(scenes(), {("drv/Y", "ff/D"): "net"},
                         setup={"ff/D": endpoint_slack}, endpoints=("ff/D",))
    predictor = Predictor(design, libraries, POLICY)
    return SetupSearch(graph, arc_worth(graph), predictor)


def test_the_setup_search_offers_the_capturing_register_a_faster_flavour(asap7_nldm):
    libraries = kit(asap7_nldm)
    design = capture_design(libraries)
    found = search(design, libraries, -8 * PS).candidates()
    swaps = [candidate for candidate in found if candidate.instance == "ff"]
    assert swaps and all(candidate.move == "vt_swap" for candidate in swaps)
    assert {candidate.master_to for candidate in swaps} <= {"DFFHQx4_ASAP7_75t_L", "DFFHQx4_ASAP7_75t_SL"}
    assert max(candidate.worth for candidate in swaps) <= 8 * PS


def test_a_register_that_drives_a_clock_cell_keeps_its_flavour(asap7_nldm):
    libraries = kit(asap7_nldm)
    design = capture_design(libraries)
    # the register now divides a clock: its output feeds a clock buffer
    design.protected.update({"next/Y"})
    found = search(design, libraries, -8 * PS).candidates()
    assert not [candidate for candidate in found if candidate.instance == "ff"]


def test_a_register_on_the_clock_net_with_the_worst_slew_keeps_its_flavour(asap7_nldm):
    libraries = kit(asap7_nldm)
    design = capture_design(libraries)
    design.worst_clock_slew = lambda corner: 21 * PS
    found = search(design, libraries, -8 * PS).candidates()
    assert not [candidate for candidate in found if candidate.instance == "ff"]

    design.worst_clock_slew = lambda corner: 40 * PS
    found = search(design, libraries, -8 * PS).candidates()
    assert [candidate for candidate in found if candidate.instance == "ff"]


def test_a_register_with_a_protected_data_pin_keeps_its_flavour(asap7_nldm):
    libraries = kit(asap7_nldm)
    design = capture_design(libraries)
    design.protected.add("ff/D")
    found = search(design, libraries, -8 * PS).candidates()
    assert not [candidate for candidate in found if candidate.instance == "ff"]


def test_a_passing_endpoint_offers_nothing(asap7_nldm):
    libraries = kit(asap7_nldm)
    design = capture_design(libraries)
    found = search(design, libraries, 3 * PS).candidates()
    assert not [candidate for candidate in found if candidate.instance == "ff"]
