import importlib
import os
import re
import sys
import types

import pytest

import delphinium_eco
from delphinium_eco import changes, report, run
from delphinium_eco.ledger import AreaLedger
from delphinium_eco.model import Candidate, Edit


@pytest.fixture
def physical(monkeypatch):
    monkeypatch.setitem(sys.modules, "odb", types.ModuleType("odb"))
    sys.modules.pop("delphinium_eco.physical", None)
    module = importlib.import_module("delphinium_eco.physical")
    monkeypatch.setattr(module.odb, "dbInst_create", create_instance, raising=False)
    monkeypatch.setattr(module.odb, "dbInst_destroy", destroy_instance, raising=False)
    # wire extents and shapes come from the stand-in nets instead of wire decoding
    monkeypatch.setattr(module, "wire_extent", lambda net: net.extent if net is not None else None)
    monkeypatch.setattr(module, "geometry", lambda net: [("rect", layer, box) for layer, box in net.shapes])
    yield module
    sys.modules.pop("delphinium_eco.physical", None)
    if hasattr(delphinium_eco, "physical"):
        delattr(delphinium_eco, "physical")


# lines of a check_antennas report of the L2 slice's first commit, with most layers left out

REPORT = """\
Net: _15709_
  Pin:   _48648_/A (sg13g2_nor2_1)
    Layer: Metal4
      Partial area ratio:  113.73
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  183.20
      Required ratio:  200.00 (Cumulative area)
      Partial area ratio:  512.14
      Required ratio:    0.00 (Side area)
      Cumulative area ratio:  825.86
      Required ratio:    0.00 (Cumulative side area)


  Pin:   _52207_/A (sg13g2_nor2_1)
    Layer: Via1
      Partial area ratio:    0.15
      Required ratio:   20.00 (Gate area)
      Cumulative area ratio:    0.15
      Required ratio:    0.00 (Cumulative area)

    Layer: Metal4
      Partial area ratio:  113.73
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  222.31
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
      Partial area ratio:  512.14
      Required ratio:    0.00 (Side area)
      Cumulative area ratio: 1001.84
      Required ratio:    0.00 (Cumulative side area)


Net: net16307
  Pin:   place16289/A (sg13g2_buf_8)
    Layer: Via1
      Partial area ratio:    0.05
      Required ratio:   20.00 (Gate area)
      Cumulative area ratio:    0.05
      Required ratio:    0.00 (Cumulative area)


Net: net19192
  Pin:   place19191/A (sg13g2_buf_1)
    Layer: Metal4
      Partial area ratio:   20.19
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:   36.62
      Required ratio: 14172.00 (Cumulative area)


  Pin:   place19192/A (sg13g2_buf_2)
    Layer: Metal2
      Partial area ratio:  372.07
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  372.07
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
      Partial area ratio: 1675.11
      Required ratio:    0.00 (Side area)
      Cumulative area ratio: 1675.11
      Required ratio:    0.00 (Cumulative side area)

    Layer: Metal3
      Partial area ratio:   15.62
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  387.69
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
"""


def violated(faults):
    return {net: [(fault.pin, fault.layer, fault.ratio, fault.limit) for fault in rows]
            for net, rows in faults.items() if rows}


def test_the_report_gives_every_violated_limit_by_net(physical, tmp_path):
    path = tmp_path / "antenna.rpt"
    path.write_text(REPORT)
    assert violated(physical.read_antenna_report(str(path))) == {
        "_15709_": [("_52207_/A", "Metal4", 222.31, 200.0)],
        "net19192": [("place19192/A", "Metal2", 372.07, 200.0), ("place19192/A", "Metal3", 387.69, 200.0)],
    }


@pytest.mark.parametrize("bad, line", [
    ("Antenna report\n" + REPORT, 1),
    (REPORT.replace("  Pin:   place16289/A (sg13g2_buf_8)", "  Pin:   place16289/A"), 33),
    (REPORT.replace("Cumulative area ratio:  222.31", "Cumulative area ratio:  n/a"), 24),
    (REPORT.replace("200.00 (Cumulative area) (VIOLATED)", "200.00 (Cumulative area) (VIOL", 1), 25),
    ("  Pin:   _52207_/A (sg13g2_nor2_1)\n" + REPORT, 1),
])
def test_a_line_that_does_not_parse_stops_the_reader(physical, tmp_path, bad, line):
    path = tmp_path / "antenna.rpt"
    path.write_text(bad)
    with pytest.raises(physical.PhysicalError, match=rf"antenna\.rpt:{line}:"):
        physical.read_antenna_report(str(path))


def checker(physical, monkeypatch, answers):
    """check_antennas as a queue of (text of its report or None, count)."""
    commands = []

    def tcl(design, command):
        commands.append(command)
        if command.startswith("check_antennas"):
            text, count = answers.pop(0)
            path = re.search(r"-report_file \{(.+)\}", command).group(1)
            if text is not None:
                with open(path, "w") as stream:
                    stream.write(text)
            return str(count)
        return ""
    monkeypatch.setattr(physical, "tcl", tcl)
    return commands


def test_the_check_gives_the_nets_over_a_limit(physical, monkeypatch, tmp_path):
    checker(physical, monkeypatch, [(REPORT, 2)])
    faults = physical.antenna_faults(None, str(tmp_path / "antenna.rpt"))
    assert sorted(faults) == ["_15709_", "net19192"]
    assert all(faults.values())


@pytest.mark.parametrize("text, count", [(REPORT, 1), (REPORT, 3), (None, 2), ("", 1)])
def test_a_report_that_disagrees_with_the_count_stops_the_check(physical, monkeypatch, tmp_path, text, count):
    checker(physical, monkeypatch, [(text, count)])
    with pytest.raises(physical.PhysicalError):
        physical.antenna_faults(None, str(tmp_path / "antenna.rpt"))


def test_a_clean_design_has_no_fault(physical, monkeypatch, tmp_path):
    checker(physical, monkeypatch, [(None, 0)])
    assert physical.antenna_faults(None, str(tmp_path / "antenna.rpt")) == {}


def test_a_report_left_by_an_earlier_check_is_not_read_again(physical, monkeypatch, tmp_path):
    path = tmp_path / "antenna.rpt"
    path.write_text(REPORT)
    checker(physical, monkeypatch, [(None, 0)])
    assert physical.antenna_faults(None, str(path)) == {}


# a stand-in IHP SG13G2 block: rows of 100 sites of 0.48 by 3.78 um

DBU = 1000
SITE = 480
ROW = 3780
FILL = ("sg13g2_fill_*",)


class Shape:
    def __init__(self, box):
        self.box = tuple(box)

    def xMin(self):
        return self.box[0]

    def yMin(self):
        return self.box[1]

    def xMax(self):
        return self.box[2]

    def yMax(self):
        return self.box[3]


class Named:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name


class Layer(Named):
    def __init__(self, name, kind, spacing):
        super().__init__(name)
        self.kind = kind
        self.spacing = spacing

    def getType(self):
        return self.kind

    def getSpacing(self):
        return self.spacing


LAYERS = [Layer("Metal1", "ROUTING", 180), Layer("Via1", "CUT", 220), Layer("Metal2", "ROUTING", 210)]


class SiteKind(Named):
    def getWidth(self):
        return SITE

    def getHeight(self):
        return ROW


class MTerm(Named):
    def __init__(self, name, kind="SIGNAL", box=None):
        super().__init__(name)
        self.kind = kind
        self.box = box

    def getSigType(self):
        return self.kind


class Master(Named):
    def __init__(self, name, width, kind="CORE", pins=(), site="CoreSite", height=ROW):
        super().__init__(name)
        self.width = width
        self.height = height
        self.kind = kind
        self.site = SiteKind(site) if site else None
        self.terms = [MTerm(pin, "SIGNAL", box) for pin, box in pins] \
            + [MTerm("VDD", "POWER", (0, ROW - 220, width, ROW)), MTerm("VSS", "GROUND", (0, 0, width, 220))]

    def getWidth(self):
        return self.width

    def getHeight(self):
        return self.height

    def getType(self):
        return self.kind

    def isBlock(self):
        return self.kind.startswith("BLOCK")

    def getSite(self):
        return self.site

    def getMTerms(self):
        return list(self.terms)

    def getObstructions(self):
        return []


DIODE = Master("sg13g2_antennanp", 1440, "CORE_ANTENNACELL", [("A", (380, 570, 1050, 2680))])
NARROW = Master("DIODE_1", 480, "CORE_ANTENNACELL", [("A", (100, 570, 380, 2680))])
NOR = Master("sg13g2_nor2_1", 1440, pins=[("A", (380, 1690, 580, 2090)), ("B", (860, 1690, 1060, 2090)),
                                          ("Y", (1200, 600, 1300, 3000))])
BUF = Master("sg13g2_buf_1", 1440, pins=[("A", (380, 1690, 580, 2090)), ("X", (1200, 600, 1300, 3000))])
BUF16 = Master("sg13g2_buf_16", 12000, pins=[("A", (10260, 1520, 11440, 1850)), ("X", (1200, 600, 1300, 3000))])
SPACER = Master("sg13g2_fill_2", 960, "CORE_SPACER")
SRAM = Master("RM_IHPSG13_1P_64x64_c2", 20000, "BLOCK", site=None, height=4 * ROW)
MASTERS = [DIODE, NARROW, NOR, BUF, BUF16, SPACER, SRAM]


class ITerm:
    def __init__(self, inst, mterm):
        self.inst = inst
        self.mterm = mterm
        self.net = None

    def getMTerm(self):
        return self.mterm

    def getSigType(self):
        return self.mterm.kind

    def getNet(self):
        return self.net

    def connect(self, net):
        self.net = net

    def disconnect(self):
        self.net = None

    def getBBox(self):
        return Shape(self.inst.place(self.mterm.box))

    def getGeometries(self):
        return [(LAYERS[0], self.getBBox())]


class Inst(Named):
    def __init__(self, name, master, x, y, orient="R0", status="PLACED", halo=None):
        super().__init__(name)
        self.master = master
        self.x, self.y = x, y
        self.orient = orient
        self.status = status
        self.halo = Shape(halo) if halo else None
        self.block = None
        self.terms = [ITerm(self, term) for term in master.getMTerms()]

    def place(self, box):
        # the cell's own frame to the die, for R0 and MX alone
        x0, y0, x1, y1 = box
        if self.orient == "MX":
            y0, y1 = self.master.height - y1, self.master.height - y0
        return (self.x + x0, self.y + y0, self.x + x1, self.y + y1)

    def getMaster(self):
        return self.master

    def isPlaced(self):
        return self.status in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")

    def getBBox(self):
        return Shape((self.x, self.y, self.x + self.master.width, self.y + self.master.height))

    def getLocation(self):
        return (self.x, self.y)

    def setLocation(self, x, y):
        self.x, self.y = x, y

    def getOrient(self):
        return self.orient

    def setOrient(self, orient):
        self.orient = orient

    def getPlacementStatus(self):
        return self.status

    def setPlacementStatus(self, status):
        self.status = status

    def getHalo(self):
        return self.halo

    def getITerms(self):
        return list(self.terms)

    def findITerm(self, name):
        return next((term for term in self.terms if term.mterm.name == name), None)

    def getTransform(self):
        return None


class Net(Named):
    def __init__(self, name, shapes=(), kind="SIGNAL"):
        super().__init__(name)
        self.shapes = list(shapes)
        self.kind = kind
        boxes = [box for _, box in self.shapes]
        self.extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes)) if boxes else None

    def getSigType(self):
        return self.kind

    def isSpecial(self):
        return False

    def getWire(self):
        return object() if self.shapes else None


class Row(Named):
    def __init__(self, number, orient="R0", site="CoreSite"):
        super().__init__(f"ROW_{number}")
        self.y = number * ROW
        self.orient = orient
        self.site = SiteKind(site)

    def getOrigin(self):
        return (0, self.y)

    def getSite(self):
        return self.site

    def getSpacing(self):
        return SITE

    def getSiteCount(self):
        return 100

    def getOrient(self):
        return self.orient


class Block:
    def __init__(self, rows=None):
        self.rows = rows or [Row(number) for number in range(6)]
        self.insts = {}
        self.nets = {}
        self.blockages = []
        masters = {master.name: master for master in MASTERS}
        tech = types.SimpleNamespace(getLayers=lambda: LAYERS)
        self.db = types.SimpleNamespace(getTech=lambda: tech, findMaster=masters.get)

    def add(self, inst):
        inst.block = self
        self.insts[inst.name] = inst
        return inst

    def remove(self, inst):
        del self.insts[inst.name]

    def cell(self, name, master, site, row, **options):
        return self.add(Inst(name, master, site * SITE, row * ROW, **options))

    def net(self, name, *pins, shapes=()):
        net = self.nets.setdefault(name, Net(name, shapes))
        for pin in pins:
            instance, term = pin.rsplit("/", 1)
            self.insts[instance].findITerm(term).connect(net)
        return net

    def block_row(self, row, first=0, last=100):
        self.blockages.append((first * SITE, row * ROW, last * SITE, (row + 1) * ROW))

    def only_gap(self, row, first, count):
        for number in range(len(self.rows)):
            if number != row:
                self.block_row(number)
        self.block_row(row, 0, first)
        self.block_row(row, first + count, 100)

    def getDbUnitsPerMicron(self):
        return DBU

    def getRows(self):
        return list(self.rows)

    def getInsts(self):
        return list(self.insts.values())

    def getNets(self):
        return list(self.nets.values())

    def getBlockages(self):
        return [types.SimpleNamespace(getBBox=lambda box=box: Shape(box), isSoft=lambda: False)
                for box in self.blockages]

    def findInst(self, name):
        return self.insts.get(name)

    def findNet(self, name):
        return self.nets.get(name)

    def getDb(self):
        return self.db

    def getDieArea(self):
        return Shape((0, 0, 100 * SITE, len(self.rows) * ROW))


def create_instance(block, master, name):
    return block.add(Inst(name, master, 0, 0, status="NONE"))


def destroy_instance(inst):
    inst.block.remove(inst)


def state(block):
    """Name, master, place, status and pin nets of every instance."""
    return {inst.name: (inst.master.name, inst.x, inst.y, inst.orient, inst.status,
                        tuple((term.mterm.name, term.net.name if term.net else None) for term in inst.terms))
            for inst in block.getInsts()}


def l2_block(rows=None):
    """Two nor2 gates on row 2 at sites 49 to 54, with A pins at x 24.0 and 25.44 um, and a buffer at site 40."""
    block = Block(rows)
    block.cell("_52207_", NOR, 49, 2)
    block.cell("_52208_", NOR, 52, 2)
    block.cell("place19192", BUF, 40, 2)
    block.net("_15709_", "_52207_/A", "_52208_/A")
    block.net("net19192", "place19192/A")
    return block


def pin_centre(block, pin):
    instance, term = pin.rsplit("/", 1)
    x0, y0, x1, y1 = block.findInst(instance).findITerm(term).getBBox().box
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def distance(block, diode):
    master = block.getDb().findMaster(diode["master"])
    x, y = pin_centre(block, diode["gate"])
    return abs(diode["x"] + master.width / 2 - x) + abs(diode["y"] + master.height / 2 - y)


def fault(physical, net, pin, layer="Metal4", ratio=222.31):
    return physical.AntennaFault(net, pin, layer, "Cumulative area", ratio, 200.0)


def plan(physical, block, targets, masters=("sg13g2_antennanp",), reference=None, first_index=101,
         area_left_um2=1000.0):
    chosen = physical.diode_masters(block.getDb(), list(masters))
    return physical.plan_diodes(block, targets, chosen, FILL, reference or {}, set(targets), first_index,
                                area_left_um2)


def placed(plans):
    return {net: [(diode["name"], diode["master"], diode["gate"], diode["x"], diode["y"], diode["orientation"])
                  for diode in diodes] for net, diodes in plans.items()}


# where the diodes go

def test_a_gate_takes_the_nearest_free_site_beside_it(physical):
    block = l2_block()
    plans, refused, index = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    assert refused == {}
    assert placed(plans) == {"_15709_": [("eco_diode_101", "sg13g2_antennanp", "_52207_/A", 46 * SITE, 2 * ROW,
                                          "R0")]}
    assert plans["_15709_"][0]["index"] == 101 and index == 102
    assert distance(block, plans["_15709_"][0]) == 1200


def test_each_violating_gate_gets_one_diode_also_when_two_lie_close(physical):
    block = l2_block()
    targets = {"_15709_": [fault(physical, "_15709_", "_52207_/A", "Metal2"),
                           fault(physical, "_15709_", "_52207_/A", "Metal3"),
                           fault(physical, "_15709_", "_52208_/A")],
               "net19192": [fault(physical, "net19192", "place19192/A")]}
    plans, refused, index = plan(physical, block, targets, first_index=7)
    assert refused == {}
    assert [diode["gate"] for diode in plans["_15709_"]] == ["_52207_/A", "_52208_/A"]
    assert [diode["gate"] for diode in plans["net19192"]] == ["place19192/A"]
    diodes = plans["_15709_"] + plans["net19192"]
    assert [diode["name"] for diode in diodes] == ["eco_diode_7", "eco_diode_8", "eco_diode_9"] and index == 10
    assert all(distance(block, diode) <= 10 * DBU for diode in diodes)
    spans = sorted((diode["y"], diode["x"], diode["x"] + DIODE.width) for diode in diodes)
    assert all(first[0] != second[0] or first[2] <= second[1] for first, second in zip(spans, spans[1:]))


def test_a_diode_takes_the_orientation_of_its_row(physical):
    block = l2_block([Row(number, "MX" if number % 2 else "R0") for number in range(6)])
    block.only_gap(3, 48, 3)
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    assert placed(plans)["_15709_"][0][3:] == (48 * SITE, 3 * ROW, "MX")


def test_fill_counts_as_free(physical):
    block = l2_block()
    block.cell("FILLER_1", SPACER, 44, 2)
    block.cell("FILLER_2", SPACER, 46, 2)
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    assert placed(plans)["_15709_"][0][3:5] == (46 * SITE, 2 * ROW)


@pytest.mark.parametrize("obstacle, site", [("cell", 43), ("blockage", 43), ("macro halo", 55)])
def test_cells_blockages_and_macro_halos_count_as_taken(physical, obstacle, site):
    block = l2_block()
    if obstacle == "cell":
        block.cell("_40001_", BUF, 46, 2)
    elif obstacle == "blockage":
        block.blockages.append((46 * SITE, 2 * ROW, 49 * SITE, 3 * ROW))
    else:
        # the SRAM ends at x 20 um, and its halo of 3 um reaches site 47
        block.cell("u_tag", SRAM, 0, 0, status="FIXED", halo=(0, 0, 3000, 0))
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    assert placed(plans)["_15709_"][0][3:5] == (site * SITE, 2 * ROW)


def test_an_sram_without_a_halo_leaves_the_nearest_site_free(physical):
    block = l2_block()
    block.cell("u_tag", SRAM, 0, 0, status="FIXED")
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    assert placed(plans)["_15709_"][0][3:5] == (46 * SITE, 2 * ROW)


def test_a_row_of_another_site_is_passed_over(physical):
    block = l2_block([Row(number, site="CoreSite" if number != 2 else "IOSite") for number in range(6)])
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    diode = plans["_15709_"][0]
    assert diode["y"] in (1 * ROW, 3 * ROW)
    assert distance(block, diode) <= 10 * DBU


@pytest.mark.parametrize("first, found", [(53, True), (54, False)])
def test_the_site_lies_within_10_um_manhattan_of_the_pin(physical, first, found):
    # row 0 lies 7.56 um below the pin, and sites 53 and 54 put the diode's centre 2.16 and 2.64 um beside it
    block = l2_block()
    block.only_gap(0, first, 3)
    plans, refused, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    if found:
        assert placed(plans)["_15709_"][0][3:5] == (first * SITE, 0) and refused == {}
    else:
        assert plans == {} and refused["_15709_"][0] == "no_site"


@pytest.mark.parametrize("first, found", [(61, True), (62, False)])
def test_the_distance_is_taken_from_the_centre_of_a_wide_pin(physical, first, found):
    # the A pin of sg13g2_buf_16 is 1.18 um wide, so its corner would lie 0.755 um further from these sites
    block = Block()
    block.cell("place16301", BUF16, 20, 2)
    block.net("net16307", "place16301/A")
    block.only_gap(2, first, 3)
    plans, refused, _ = plan(physical, block, {"net16307": [fault(physical, "net16307", "place16301/A")]})
    if found:
        assert placed(plans)["net16307"][0][3:5] == (first * SITE, 2 * ROW)
        assert distance(block, plans["net16307"][0]) == 9755
    else:
        assert plans == {} and refused["net16307"][0] == "no_site"


def test_the_first_master_with_a_site_wins(physical):
    block = l2_block()
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]},
                       masters=("sg13g2_antennanp", "DIODE_1"))
    assert placed(plans)["_15709_"][0][1] == "sg13g2_antennanp"

    block = l2_block()
    block.only_gap(2, 47, 2)
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]},
                       masters=("sg13g2_antennanp", "DIODE_1"))
    assert placed(plans)["_15709_"][0][1:5] == ("DIODE_1", "_52207_/A", 48 * SITE, 2 * ROW)


@pytest.mark.parametrize("layer, box, passed", [
    ("Metal1", (23280, 9000, 23400, 9200), True),     # 0.15 um from the diode pin, under the 0.18 um spacing
    ("Metal1", (23330, 9000, 23450, 9200), False),    # 0.2 um away
    ("Metal2", (22500, 9000, 22700, 9200), True),     # over the pin
    ("Metal2", (23230, 9000, 23350, 9200), False),    # beside it
])
def test_a_site_too_close_to_a_held_wire_is_passed_over(physical, layer, box, passed):
    block = l2_block()
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]},
                       reference={"clknet_leaf_3_clk": [("rect", layer, box)]})
    assert placed(plans)["_15709_"][0][3] == (43 if passed else 46) * SITE


def test_a_site_too_close_to_a_signal_wire_near_the_gate_is_passed_over(physical):
    block = l2_block()
    block.net("net934", shapes=[("Metal1", (23280, 9000, 23400, 9200)), ("Metal1", (23280, 9000, 30000, 9200))])
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    assert placed(plans)["_15709_"][0][3] == 43 * SITE


@pytest.mark.parametrize("start, found", [(18850, True), (18400, False)])
def test_at_most_20_sites_are_tried_for_a_gate(physical, start, found):
    # only row 2 is free, the one-site diode's nearest 19 sites lie under a held wire, and from 18.4 um
    # the wire also covers the 20th (site 38) and leaves the 21st (site 61) clear
    block = Block()
    block.cell("_52207_", NOR, 49, 2)
    block.net("_15709_", "_52207_/A")
    block.only_gap(2, 0, 100)
    wire = {"clknet_leaf_3_clk": [("rect", "Metal1", (start, 9000, 29000, 9200))]}
    plans, refused, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]},
                             masters=("DIODE_1",), reference=wire)
    if found:
        assert placed(plans)["_15709_"][0][3] == 38 * SITE
    else:
        assert plans == {} and refused["_15709_"][0] == "no_site"


def test_a_net_takes_part_only_when_every_gate_has_a_site(physical):
    # one free run of three sites: the first gate of _15709_ takes it and the second finds none,
    # so the run goes back to net19192
    block = l2_block()
    block.only_gap(2, 46, 3)
    targets = {"_15709_": [fault(physical, "_15709_", "_52207_/A"), fault(physical, "_15709_", "_52208_/A")],
               "net19192": [fault(physical, "net19192", "place19192/A")]}
    plans, refused, _ = plan(physical, block, targets)
    assert list(refused) == ["_15709_"] and refused["_15709_"][0] == "no_site"
    assert placed(plans) == {"net19192": [("eco_diode_101", "sg13g2_antennanp", "place19192/A", 46 * SITE,
                                           2 * ROW, "R0")]}


@pytest.mark.parametrize("area, refused_net", [(8.0, "_15709_"), (12.0, "net19192")])
def test_a_net_whose_diodes_exceed_the_area_left_is_refused(physical, area, refused_net):
    # each diode takes 1.44 by 3.78 um, 5.4432 um2
    block = l2_block()
    targets = {"_15709_": [fault(physical, "_15709_", "_52207_/A"), fault(physical, "_15709_", "_52208_/A")],
               "net19192": [fault(physical, "net19192", "place19192/A")]}
    plans, refused, _ = plan(physical, block, targets, area_left_um2=area)
    assert list(refused) == [refused_net] and refused[refused_net][0] == "area_budget"
    assert set(plans) == set(targets) - {refused_net}
    assert all(diode["area_um2"] == pytest.approx(5.4432) for diodes in plans.values() for diode in diodes)


def test_planning_moves_and_leaves_no_cell(physical):
    block = l2_block()
    block.cell("FILLER_2", SPACER, 46, 2)
    before = state(block)
    plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")],
                           "net19192": [fault(physical, "net19192", "place19192/A")]})
    assert state(block) == before


# making and taking back diodes

def quiet_tcl(physical, monkeypatch):
    commands = []
    monkeypatch.setattr(physical, "tcl", lambda design, command: commands.append(command) or "")
    return commands


def test_diodes_are_made_firm_at_their_sites_on_their_nets_with_the_fill_under_them_taken_out(physical,
                                                                                               monkeypatch):
    commands = quiet_tcl(physical, monkeypatch)
    block = l2_block([Row(number, "MX") for number in range(6)])
    block.cell("FILLER_1", SPACER, 44, 2, orient="MX")
    block.cell("FILLER_2", SPACER, 46, 2, orient="MX")
    before = state(block)
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]})
    result = physical.CommitResult()
    removed = physical.make_diodes(None, block, plans, FILL, result)
    assert [fill.name for fill in removed] == ["FILLER_2"]
    diode = block.findInst("eco_diode_101")
    assert (diode.master.name, diode.x, diode.y, diode.orient, diode.status) == \
        ("sg13g2_antennanp", 46 * SITE, 2 * ROW, "MX", "FIRM")
    assert diode.findITerm("A").getNet().getName() == "_15709_"
    assert "global_connect" in commands
    assert result.diodes_made == {"eco_diode_101"}
    after = state(block)
    del after["eco_diode_101"], before["FILLER_2"]
    assert after == before


def test_taking_diodes_back_restores_every_instance_and_the_fill(physical, monkeypatch):
    quiet_tcl(physical, monkeypatch)
    block = l2_block()
    block.cell("FILLER_1", SPACER, 44, 2)
    block.cell("FILLER_2", SPACER, 46, 2)
    block.cell("FILLER_3", SPACER, 55, 2)
    before = state(block)
    plans, _, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A"),
                                                     fault(physical, "_15709_", "_52208_/A")]})
    result = physical.CommitResult()
    removed = physical.make_diodes(None, block, plans, FILL, result)
    assert len(removed) == 2
    physical.drop_diodes(block, plans, removed, FILL, result)
    assert state(block) == before
    assert result.diodes_made == set()


# the repair rounds of a commit

def more_gates(block):
    block.cell("_52300_", BUF, 10, 4)
    block.cell("_52301_", BUF, 70, 4)
    block.net("net20001", "_52300_/A")
    block.net("net20002", "_52301_/A")
    return block


FAULTS = {"_15709_": [("_52207_/A", "Metal4")], "net19192": [("place19192/A", "Metal2"), ("place19192/A", "Metal3")],
          "net16307": [("place16289/A", "Metal3")], "clknet_leaf_3_clk": [("_70001_/CLK", "Metal2")],
          "net20001": [("_52300_/A", "Metal3")], "net20002": [("_52301_/A", "Metal3")]}


def faults_of(physical, *nets):
    return {net: [fault(physical, net, pin, layer) for pin, layer in FAULTS[net]] for net in nets}


@pytest.fixture
def rounds(physical, monkeypatch, tmp_path):
    """diode_round as a script of verdicts, one per round, each with failed nets or a failure."""
    calls = {"rounds": [], "put_back": [], "refill": [], "states": []}
    verdicts = []
    quiet_tcl(physical, monkeypatch)

    def diode_round(design, block, plans, held, reference, settings, folder, before_odb, result):
        calls["states"].append(state(block))
        removed = physical.make_diodes(design, block, plans, settings.fill_masters, result)
        verdict = verdicts.pop(0)
        calls["rounds"].append({net: [diode["name"] for diode in diodes] for net, diodes in plans.items()})
        failed = {net: (code, f"{code} on {net}") for net, code in verdict.get("failed", {}).items()}
        routed = sorted(plans) + verdict.get("freed", [])
        return {"nets": sorted(plans), "failure": verdict.get("failure", ""), "failed": failed,
                "removed": removed, "copied": routed, "routed": routed, "before": [], "after": [], "faults": {}}

    monkeypatch.setattr(physical, "diode_round", diode_round)
    monkeypatch.setattr(physical, "put_back_wires", lambda block, path: calls["put_back"].append(path))
    monkeypatch.setattr(physical, "restore_fill", lambda design, block, removed, prefix, patterns=None:
                        calls["refill"].append(sorted(fill.name for fill in removed)))

    def mend(block, faults, scripted, rerouted=(), moved=(), held=(), area_left_um2=1000.0):
        verdicts[:] = scripted
        settings = physical.Settings(fill_masters=FILL, antenna_masters=("sg13g2_antennanp",), threads=2)
        result = physical.CommitResult(rerouted=list(rerouted), moved=list(moved), files={"odb": "route.odb"})
        record = physical.mend_antennas(None, block, settings, str(tmp_path), {}, list(held), result, faults, "1",
                                        101, area_left_um2)
        assert verdicts == [], "rounds left unrun"
        return record, result
    return calls, mend


def outcomes(record):
    return {net: (entry["outcome"], entry["diodes"]) for net, entry in record.items()}


def test_only_nets_that_the_commit_routed_and_that_are_not_held_get_diodes(physical, rounds):
    calls, mend = rounds
    record, result = mend(l2_block(), faults_of(physical, "_15709_", "net19192", "net16307", "clknet_leaf_3_clk"),
                          [{}], rerouted=["_15709_", "net803"], moved=["net19192", "clknet_leaf_3_clk"],
                          held=["clknet_leaf_3_clk"])
    assert calls["rounds"] == [{"_15709_": ["eco_diode_101"], "net19192": ["eco_diode_102"]}]
    assert outcomes(record) == {"_15709_": ("cleared", ["eco_diode_101"]), "net19192": ("cleared", ["eco_diode_102"]),
                                "net16307": ("not_routed", []), "clknet_leaf_3_clk": ("not_routed", [])}
    assert all(entry["faults"] and set(entry) == {"faults", "diodes", "outcome", "detail"} for entry in record.values())
    assert [diode["name"] for diode in result.diodes] == ["eco_diode_101", "eco_diode_102"]


def test_a_net_named_with_escapes_is_repaired_under_its_database_name(physical, rounds):
    calls, mend = rounds
    block = l2_block()
    block.cell("_60001_", BUF, 60, 2)
    block.net("u_l2.tag_q\\[3\\]", "_60001_/A")
    faults = {"u_l2.tag_q[3]": [fault(physical, "u_l2.tag_q[3]", "_60001_/A")]}
    record, _ = mend(block, faults, [{}], rerouted=["u_l2.tag_q\\[3\\]"])
    assert outcomes(record) == {"u_l2.tag_q\\[3\\]": ("cleared", ["eco_diode_101"])}


def test_a_round_that_stands_keeps_its_diodes_and_counts_its_nets_as_rerouted(physical, rounds):
    calls, mend = rounds
    block = l2_block()
    block.cell("FILLER_2", SPACER, 46, 2)
    record, result = mend(block, faults_of(physical, "_15709_", "net19192"), [{"freed": ["net5"]}],
                          rerouted=["_15709_", "net803"], moved=["net19192", "net5", "net934"])
    assert [(entry["round"], entry["outcome"], entry["nets"], entry["diodes"]) for entry in result.antenna_rounds] \
        == [(1, "kept", ["_15709_", "net19192"], 2)]
    assert set(result.rerouted) == {"_15709_", "net19192", "net5", "net803"}
    assert result.moved == ["net934"]
    assert calls["refill"] == [["FILLER_2"]]
    assert calls["put_back"] == []
    assert {block.findInst(name).status for name in ("eco_diode_101", "eco_diode_102")} == {"FIRM"}


def test_a_failed_net_is_given_up_and_the_others_are_tried_again_alone(physical, rounds, tmp_path):
    calls, mend = rounds
    block = l2_block()
    block.cell("FILLER_2", SPACER, 46, 2)
    start = state(block)
    record, result = mend(block, faults_of(physical, "_15709_", "net19192"),
                          [{"failed": {"net19192": "over_limit"}}, {}], rerouted=["_15709_", "net19192"])
    assert calls["put_back"] == [str(tmp_path / "antenna" / "round_1" / "route_in.odb")]
    assert calls["states"][1] == start
    assert [sorted(diodes) for diodes in calls["rounds"]] == [["_15709_", "net19192"], ["_15709_"]]
    assert [entry["outcome"] for entry in result.antenna_rounds] == ["undone", "kept"]
    assert result.antenna_rounds[0]["failed"] == {"net19192": "over_limit"}
    assert record["net19192"]["outcome"] == "over_limit" and record["net19192"]["diodes"] == []
    assert record["_15709_"]["outcome"] == "cleared"
    assert [diode["net"] for diode in result.diodes] == ["_15709_"]


def test_a_round_whose_route_fails_ends_the_repair_of_all_its_nets(physical, rounds):
    calls, mend = rounds
    block = l2_block()
    block.cell("FILLER_2", SPACER, 46, 2)
    start = state(block)
    record, result = mend(block, faults_of(physical, "_15709_", "net19192"),
                          [{"failure": "not routed: DRT-0305"}], rerouted=["_15709_", "net19192"])
    assert outcomes(record) == {"_15709_": ("round_failed", []), "net19192": ("round_failed", [])}
    assert len(result.antenna_rounds) == 1 and result.diodes == []
    assert state(block) == start


def test_no_more_than_three_rounds_run(physical, rounds):
    calls, mend = rounds
    block = more_gates(l2_block())
    start = state(block)
    nets = ["_15709_", "net19192", "net20001", "net20002"]
    record, result = mend(block, faults_of(physical, *nets),
                          [{"failed": {"net20002": "routing_marker"}}, {"failed": {"net20001": "left_open"}},
                           {"failed": {"net19192": "beyond_check"}}], rerouted=nets)
    assert len(calls["rounds"]) == 3
    assert {net: entry["outcome"] for net, entry in record.items()} == {
        "_15709_": "rounds_spent", "net19192": "beyond_check", "net20001": "left_open", "net20002": "routing_marker"}
    assert result.diodes == [] and state(block) == start


def test_a_net_without_a_site_or_budget_gets_no_diode(physical, rounds):
    calls, mend = rounds
    block = l2_block()
    record, result = mend(block, {**faults_of(physical, "net19192"),
                                  "_15709_": [fault(physical, "_15709_", "_52207_/A"),
                                              fault(physical, "_15709_", "_52208_/A")]},
                          [{}], rerouted=["_15709_", "net19192"], area_left_um2=8.0)
    assert outcomes(record) == {"_15709_": ("area_budget", []), "net19192": ("cleared", ["eco_diode_101"])}
    assert sum(diode["area_um2"] for diode in result.diodes) <= 8.0

    block = l2_block()
    block.only_gap(5, 0, 100)
    record, result = mend(block, faults_of(physical, "_15709_", "net19192"), [], rerouted=["_15709_", "net19192"])
    assert outcomes(record) == {"_15709_": ("no_site", []), "net19192": ("no_site", [])}
    assert calls["rounds"][1:] == []


# the check of one round

@pytest.fixture
def checked_round(physical, monkeypatch, tmp_path):
    quiet_tcl(physical, monkeypatch)
    regions = []

    def run_round(before=(), after=(), faults=None, opens=(), moved_to=None, freed=(), route_error="",
                  changed=()):
        block = l2_block()
        block.nets["_15709_"].extent = (23000, 8000, 27000, 10000)
        block.nets["net19192"].extent = (19000, 8000, 23000, 9000)
        plans, _, _ = plan(physical, block, faults_of(physical, "_15709_", "net19192"))
        checks = [list(before), list(after)]

        def check_routing(database, region, directory, threads):
            regions.append(region)
            return checks.pop(0)

        def route(design, routed_block, nets, held, reference, settings, directory, blockages=(),
                  hold_others=False):
            assert hold_others
            if route_error:
                raise physical.PhysicalError(route_error)
            nets.extend(freed)
            for name, box in (moved_to or {}).items():
                block.nets[name].extent = box
            return {}, [], list(changed), list(nets)

        monkeypatch.setattr(physical, "check_routing", check_routing)
        monkeypatch.setattr(physical, "route", route)
        monkeypatch.setattr(physical, "open_nets", lambda routed_block, names: [name for name in names
                                                                                  if name in opens])
        monkeypatch.setattr(physical, "antenna_faults", lambda design, path: dict(faults or {}))
        design = types.SimpleNamespace(writeDb=lambda path: None)
        settings = physical.Settings(fill_masters=FILL, antenna_masters=("sg13g2_antennanp",), threads=2)
        outcome = physical.diode_round(design, block, plans, [], {}, settings, str(tmp_path / "round_1"),
                                       "route.odb", physical.CommitResult())
        return outcome, {net: code for net, (code, _) in outcome["failed"].items()}
    return run_round, regions


def marker(physical, sources, box, rule="Metal Spacing", layer="Metal2"):
    return physical.Marker(rule, layer, tuple(sorted(sources)), box)


def test_a_clean_round_fails_no_net_and_checks_the_region_of_its_wires_and_diodes(physical, checked_round):
    run_round, regions = checked_round
    outcome, failed = run_round()
    assert (outcome["failure"], failed) == ("", {})
    # wires and diodes span x 17.76 to 27 um and y 7.56 to 11.34 um, grown by 10 um and clipped to the die
    assert regions == [(7760, 0, 37000, 21340)] * 2


def test_a_net_still_over_a_limit_fails(physical, checked_round):
    run_round, _ = checked_round
    _, failed = run_round(faults=faults_of(physical, "_15709_"))
    assert failed == {"_15709_": "over_limit"}


def test_a_net_left_open_fails(physical, checked_round):
    run_round, _ = checked_round
    _, failed = run_round(opens=["net19192"])
    assert failed == {"net19192": "left_open"}


def test_an_added_marker_fails_the_net_it_names_or_whose_diode_it_touches(physical, checked_round):
    run_round, _ = checked_round
    naming = marker(physical, ("_15709_", "net934"), (30.0, 9.0, 30.1, 9.1))
    touching = marker(physical, ("net934",), (18.0, 9.0, 18.1, 9.1), layer="Metal1")
    _, failed = run_round(after=[naming, touching])
    assert failed == {"_15709_": "routing_marker", "net19192": "routing_marker"}


def test_a_marker_that_the_check_before_shows_is_not_added(physical, checked_round):
    run_round, _ = checked_round
    naming = marker(physical, ("_15709_", "net934"), (30.0, 9.0, 30.1, 9.1))
    _, failed = run_round(before=[naming], after=[naming])
    assert failed == {}
    elsewhere = marker(physical, ("_15709_", "net934"), (33.0, 9.0, 33.1, 9.1))
    _, failed = run_round(before=[elsewhere], after=[naming])
    assert failed == {"_15709_": "routing_marker"}


def test_a_new_wire_must_stay_inside_the_region_less_2_um_except_at_the_die_edge(physical, checked_round):
    run_round, _ = checked_round
    _, failed = run_round(moved_to={"_15709_": (23000, 8000, 36000, 10000)})
    assert failed == {"_15709_": "beyond_check"}
    _, failed = run_round(moved_to={"_15709_": (23000, 0, 27000, 10000)})
    assert failed == {}


@pytest.mark.parametrize("options, words", [
    ({"route_error": "DRT-0305"}, "not routed"),
    ({"changed": ["clknet_leaf_3_clk"]}, "held wires changed"),
    ({"freed": ["net5"], "opens": ["net5"]}, "nets freed for the router failed"),
])
def test_a_failed_route_a_changed_held_wire_or_a_failed_freed_net_fails_the_round(physical, checked_round,
                                                                                  options, words):
    run_round, _ = checked_round
    outcome, _ = run_round(**options)
    assert words in outcome["failure"]


# the antenna step of a commit

AFTER = REPORT[:REPORT.index("Net: net16307")]


@pytest.fixture
def antenna_step(physical, monkeypatch, tmp_path):
    written = []
    monkeypatch.setattr(physical, "write_design", lambda design, block, directory:
                        written.append(directory) or {"odb": os.path.join(directory, "result.odb")})
    monkeypatch.setattr(physical, "restore_fill", lambda *arguments, **options: 0)

    def kept_round(design, block, plans, held, reference, settings, folder, before_odb, result):
        removed = physical.make_diodes(design, block, plans, settings.fill_masters, result)
        return {"nets": sorted(plans), "failure": "", "failed": {}, "removed": removed, "copied": sorted(plans),
                "routed": sorted(plans), "before": [], "after": [], "faults": {}}
    monkeypatch.setattr(physical, "diode_round", kept_round)

    def step(checks, masters=("sg13g2_antennanp",), diodes=None, rerouted=("_15709_", "net19192", "net803")):
        commands = checker(physical, monkeypatch, list(checks))
        settings = physical.Settings(fill_masters=FILL, antenna_masters=tuple(masters), threads=2)
        result = physical.CommitResult(rerouted=list(rerouted), files={"odb": "route.odb"})
        physical.antenna_step(None, l2_block(), settings, str(tmp_path), {}, [], result, "1", diodes, 101, 1000.0)
        return result, [command for command in commands if command.startswith("check_antennas")], written
    return step


def test_without_a_diode_master_the_faults_are_checked_and_left(physical, monkeypatch, antenna_step, tmp_path):
    monkeypatch.setattr(physical, "mend_antennas", lambda *arguments: pytest.fail("repair without a master"))
    result, checks, written = antenna_step([(REPORT, 2)], masters=())
    assert len(checks) == 1 and written == []
    assert (result.antenna_before, result.antenna_violations, result.diodes) == (2, 2, [])
    assert (result.antenna["state"], result.antenna["before"], result.antenna["after"]) == ("off", 2, 2)
    assert (tmp_path / "antenna.rpt").read_text() == REPORT
    row = run.Physical.row(result)
    assert (row["antenna_before_repair"], row["antenna_violations"], row["diodes"]) == (2, 2, 0)
    assert row["antenna_repair"]["state"] == "off"


def test_with_a_master_the_routed_nets_are_repaired_and_checked_again(physical, antenna_step, tmp_path):
    # the commit routed net19192 alone, so _15709_ keeps its fault
    result, checks, written = antenna_step([(REPORT, 2), (AFTER, 1)], rerouted=["net19192", "net803"])
    assert len(checks) == 2 and str(tmp_path / "antenna.rpt") in checks[1]
    assert written == [str(tmp_path)] and result.files["odb"] == str(tmp_path / "result.odb")
    assert result.antenna["state"] == "repair" and result.antenna["masters"] == ["sg13g2_antennanp"]
    assert (result.antenna_before, result.antenna_violations) == (2, 1)
    assert (result.antenna["before"], result.antenna["after"]) == (2, 1)
    assert {net: entry["outcome"] for net, entry in result.antenna["nets"].items()} == \
        {"_15709_": "not_routed", "net19192": "cleared"}
    assert [entry["outcome"] for entry in result.antenna["rounds"]] == ["kept"]
    assert (tmp_path / "antenna_routed.rpt").read_text() == REPORT


def test_a_clean_commit_places_no_diode(physical, antenna_step):
    result, checks, written = antenna_step([(None, 0)])
    assert len(checks) == 1 and written == []
    assert (result.antenna_before, result.antenna_violations, result.diodes) == (0, 0, [])
    assert result.antenna["state"] == "repair"


def test_a_replay_without_listed_diodes_looks_for_none(physical, monkeypatch, antenna_step):
    monkeypatch.setattr(physical, "mend_antennas", lambda *arguments: pytest.fail("a replay looked for diodes"))
    result, checks, written = antenna_step([(REPORT, 2)], diodes=[])
    assert result.antenna["state"] == "listed"
    assert (result.antenna_before, result.antenna_violations, result.diodes) == (2, 2, [])


# kept diodes as edits, area and change list

def repair_stage(next_index=101):
    repair = object.__new__(run.Repair)
    repair.engine = types.SimpleNamespace(area=AreaLedger(688.1))
    repair.next_index = next_index
    repair.edits = []
    return repair


LOGICAL = [
    Edit(99, 1, Candidate(move="resize", instance="_41822_", master_from="sg13g2_buf_1", master_to="sg13g2_buf_4",
                          location=(30240, 7560, "R0"))),
    Edit(100, 1, Candidate(move="insert", master_to="sg13g2_buf_2", net="net803", loads=("_41900_/A",),
                           location=(33600, 11340, "MX")), new_instance="eco_buf_100", new_net="eco_net_100"),
]


def listed(edits):
    return [(edit.index, edit.new_instance, edit.candidate.master_to, edit.candidate.net,
             tuple(edit.candidate.location)) for edit in edits if edit.candidate.move == "diode"]


def test_kept_diodes_are_edits_listed_before_their_commit_closes(physical, antenna_step):
    result, _, _ = antenna_step([(REPORT, 2), (None, 0)])
    row = run.Physical.row(result)
    repair = repair_stage()
    diodes = repair.diode_edits(1, row)
    assert [(edit.index, edit.commit, edit.new_instance, edit.candidate.move, edit.candidate.net)
            for edit in diodes] == [(101, 1, "eco_diode_101", "diode", "_15709_"),
                                    (102, 1, "eco_diode_102", "diode", "net19192")]
    assert repair.next_index == 103 and repair.edits == diodes

    text = changes.format_change_list(LOGICAL + diodes, "l2", 1000, rerouted={1: row["rerouted"]})
    lines = text.splitlines()
    assert [line.split()[0] for line in lines if not line.startswith("#")] == \
        ["eco_resize", "eco_insert", "eco_diode", "eco_diode", "eco_reroute", "eco_commit"]
    words = [line.split() for line in lines if line.startswith("eco_diode")]
    assert len(words) == row["diodes"] == 2
    assert [line[1:] for line in words] == [
        [str(diode["index"]), diode["name"], diode["master"], diode["net"], str(diode["x"]), str(diode["y"]),
         diode["orientation"]] for diode in row["diode_cells"]]

    cleared = [net for net, entry in row["antenna_repair"]["nets"].items() if entry["outcome"] == "cleared"]
    rerouted = [word for line in lines if line.startswith("eco_reroute") for word in line.split()[2:]]
    assert cleared and set(cleared) <= set(rerouted)
    assert row["antenna_before_repair"] - row["antenna_violations"] == len(cleared)
    assert listed(changes.parse_change_list(text).commits[0]) == listed(diodes)


def test_kept_diodes_are_charged_to_the_area_budget_as_diodes(physical, antenna_step):
    result, _, _ = antenna_step([(REPORT, 2), (None, 0)])
    repair = repair_stage()
    repair.diode_edits(1, run.Physical.row(result))
    area = repair.engine.area
    assert area.summary()["spent_um2"] == {"diode": pytest.approx(2 * 5.4432)}
    assert area.spent_um2 == pytest.approx(2 * 5.4432)


def test_a_commit_looks_for_diodes_from_the_next_index_within_the_area_left(tmp_path):
    seen = []
    repair = repair_stage(next_index=412)
    repair.engine.area.charge(Candidate(move="insert", area_delta=5.0, purpose="hold"))
    repair.failing_nets = lambda number: []
    repair.drift_commit = lambda number: False
    repair.physical = types.SimpleNamespace(
        commit=lambda edits, directory, number, extra_nets=(), hold_others=False, **options: seen.append(options))
    repair.commit(1, [], str(tmp_path))
    assert seen == [{"first_index": 412, "area_left_um2": pytest.approx(0.03 * 688.1 - 5.0)}]


def test_a_diode_counts_in_the_cell_area(physical):
    from delphinium_eco.session import Session
    session = object.__new__(Session)
    session.block = l2_block()
    session.dbu_per_um = DBU
    session.config = types.SimpleNamespace(cells=types.SimpleNamespace(fill=list(FILL)))
    session.block.cell("FILLER_2", SPACER, 46, 2)
    session.block.cell("u_tag", SRAM, 0, 0, status="FIXED")
    before = session.cell_area()
    session.block.cell("eco_diode_101", DIODE, 44, 2, status="FIRM")
    assert session.cell_area() - before == pytest.approx(5.4432)


# the eco_diode line

SPEC_LINE = "eco_diode        219 eco_diode_219 sg13g2_antennanp _3398_ 346560 381780 R0"


def one_commit(*lines):
    return "\n".join(["# delphinium-eco change list 1", "# design l2  dbu 1000  commit 1", *lines,
                      "eco_commit       1", "# end"]) + "\n"


def diode_edit(index=219, net="_3398_", location=(346560, 381780, "R0")):
    return Edit(index, 1, Candidate(move="diode", master_to="sg13g2_antennanp", net=net, location=location),
                new_instance=f"eco_diode_{index}")


def test_a_diode_is_written_as_the_specification_shows():
    assert changes.edit_line(diode_edit(), {}) == SPEC_LINE


def test_the_diode_line_of_the_specification_reads_back():
    edits = changes.parse_change_list(one_commit(SPEC_LINE)).commits[0]
    assert listed(edits) == [(219, "eco_diode_219", "sg13g2_antennanp", "_3398_", (346560, 381780, "R0"))]


def test_a_diode_survives_a_write_and_a_read(tmp_path):
    edit = diode_edit(net="u_l2.tag_q[3]", location=(22080, 7560, "MX"))
    path = changes.write_change_list(str(tmp_path / "changes.tcl"), [edit], "l2", 1000)
    assert "{u_l2.tag_q[3]}" in open(path).read()
    assert listed(changes.read_change_list(path).commits[0]) == listed([edit])


def test_a_braced_net_name_is_read_without_its_braces():
    text = one_commit("eco_diode        220 eco_diode_220 sg13g2_antennanp {u_l2.tag_q[3]} 22080 7560 MX")
    assert changes.parse_change_list(text).commits[0][0].candidate.net == "u_l2.tag_q[3]"


@pytest.mark.parametrize("line", [
    "eco_diode        219 eco_diode_219 sg13g2_antennanp _3398_ 346560 381780",
    "eco_diode        219 eco_diode_219 sg13g2_antennanp _3398_ 346560 381780 R0 R0",
    "eco_diode        219 eco_diode_219 sg13g2_antennanp _3398_ 346560 381780 N",
    "eco_diode        219 eco_diode_219 sg13g2_antennanp _3398_ 346.56 381780 R0",
    "eco_diode        219 eco_diode_219 sg13g2_antennanp {} 346560 381780 R0",
])
def test_a_diode_line_without_exactly_its_seven_fields_is_refused(line):
    with pytest.raises(changes.ChangeListError, match=":3:"):
        changes.parse_change_list(one_commit(line))


def test_diodes_follow_the_other_edits_of_their_own_commit():
    first = [diode_edit(101, "_15709_", (22080, 7560, "R0"))]
    second = [Edit(102, 2, Candidate(move="vt_swap", instance="_41822_", master_from="sg13g2_buf_4",
                                     master_to="sg13g2_buf_4")),
              Edit(103, 2, Candidate(move="diode", master_to="sg13g2_antennanp", net="net19192",
                                     location=(17760, 7560, "R0")), new_instance="eco_diode_103")]
    text = changes.format_change_list(LOGICAL + first + second, "l2", 1000,
                                      rerouted={1: ["_15709_", "net803"], 2: ["net19192"]})
    commands = [line.split()[:2] for line in text.splitlines() if not line.startswith("#")]
    assert commands == [["eco_resize", "99"], ["eco_insert", "100"], ["eco_diode", "101"], ["eco_reroute", "1"],
                        ["eco_commit", "1"], ["eco_vt_swap", "102"], ["eco_diode", "103"], ["eco_reroute", "2"],
                        ["eco_commit", "2"]]
    read = changes.parse_change_list(text)
    assert [listed(edits) for edits in read.commits] == [listed(first), listed(second)]


# replay and the reroute-only reference

REPLAYED = [{"index": 101, "name": "eco_diode_101", "master": "sg13g2_antennanp", "net": "_15709_", "x": 46 * SITE,
             "y": 2 * ROW, "orientation": "R0"}]


@pytest.fixture
def replayed(physical, monkeypatch, tmp_path):
    quiet_tcl(physical, monkeypatch)
    monkeypatch.setattr(physical, "write_design", lambda design, block, directory: {"odb": "result.odb"})
    monkeypatch.setattr(physical, "restore_fill", lambda *arguments, **options: 0)
    seen = []

    def make(obstacle=None, failed=None, failure="", after=()):
        block = l2_block()
        if obstacle:
            block.cell(obstacle[0], obstacle[1], 46, 2)

        def listed_round(design, round_block, plans, held, reference, settings, folder, before_odb, result):
            seen.append(plans)
            removed = physical.make_diodes(design, round_block, plans, settings.fill_masters, result)
            return {"nets": sorted(plans), "failure": failure,
                    "failed": {net: (code, code) for net, code in (failed or {}).items()}, "removed": removed,
                    "copied": sorted(plans), "routed": sorted(plans), "before": [], "after": list(after),
                    "faults": {}}
        monkeypatch.setattr(physical, "diode_round", listed_round)
        checker(physical, monkeypatch, [(REPORT, 2), (AFTER, 1)])
        settings = physical.Settings(fill_masters=FILL, antenna_masters=("sg13g2_antennanp",), threads=2)
        result = physical.CommitResult(rerouted=["_15709_"], files={"odb": "route.odb"},
                                       routing_check=["Metal Spacing/Metal2: net1 and net2 at 3.000 4.000 um"])
        physical.antenna_step(None, block, settings, str(tmp_path), {}, [], result, "1", REPLAYED)
        return result, block
    return make, seen


def test_a_replay_makes_its_listed_diodes_on_free_or_fill_sites(physical, replayed):
    make, seen = replayed
    result, block = make(obstacle=("FILLER_2", SPACER))
    assert result.antenna["state"] == "listed"
    assert [diode["name"] for diode in seen[0]["_15709_"]] == ["eco_diode_101"]
    diode = block.findInst("eco_diode_101")
    assert (diode.x, diode.y, diode.status, diode.findITerm("A").getNet().getName()) == \
        (46 * SITE, 2 * ROW, "FIRM", "_15709_")
    assert result.antenna["nets"] == {"_15709_": {"faults": [], "diodes": ["eco_diode_101"], "outcome": "listed",
                                                  "detail": ""}}
    assert [diode["name"] for diode in result.diodes] == ["eco_diode_101"]


def test_a_replay_whose_listed_site_is_taken_fails(physical, replayed):
    make, seen = replayed
    with pytest.raises(physical.PhysicalError, match="eco_diode_101"):
        make(obstacle=("_40001_", BUF))
    assert seen == []


def test_a_replay_keeps_its_diodes_whatever_its_check_finds_and_counts_an_added_marker(physical, replayed):
    make, _ = replayed
    added = marker(physical, ("_15709_", "net934"), (30.0, 9.0, 30.1, 9.1))
    result, block = make(failed={"_15709_": "routing_marker"}, after=[added])
    assert result.antenna["nets"]["_15709_"]["outcome"] == "routing_marker"
    assert block.findInst("eco_diode_101") is not None
    assert result.routing_markers == 2


@pytest.mark.parametrize("options", [{"failed": {"_15709_": "left_open"}}, {"failure": "not routed: DRT-0305"}])
def test_a_replay_whose_diode_net_is_left_open_or_not_routed_fails(physical, replayed, options):
    make, _ = replayed
    with pytest.raises(physical.PhysicalError):
        make(**options)


CHANGES = """\
# delphinium-eco change list 1
# design l2  dbu 1000  commit 2
eco_resize       99 _41822_ sg13g2_buf_1 sg13g2_buf_4 30240 7560 R0
eco_diode        101 eco_diode_101 sg13g2_antennanp _15709_ 22080 7560 R0
eco_diode        102 eco_diode_102 sg13g2_antennanp {u_l2.tag_q[3]} 17760 7560 MX
eco_reroute      1 _15709_ net803 {u_l2.tag_q\\[3\\]}
eco_commit       1
eco_vt_swap      103 _41900_ sg13g2_buf_2 sg13g2_buf_2
eco_reroute      2 net934
eco_route        2 held
eco_commit       2
# end
"""


class Lookup:
    def __init__(self, block):
        self.block = block

    def net(self, name):
        return types.SimpleNamespace(getName=lambda: name)

    def instance(self, name):
        return types.SimpleNamespace(getName=lambda: name)


def test_a_replay_hands_each_commit_its_listed_diodes_and_applies_none_before_routing(physical, monkeypatch,
                                                                                      tmp_path):
    applied, commits = [], []
    monkeypatch.setattr(changes, "apply_edit", lambda block, edit, names=None: applied.append(edit.index))
    monkeypatch.setattr(physical, "Names", Lookup)
    monkeypatch.setattr(physical, "touched_by", lambda block, edits, masters=None, names=None: physical.Touched())
    monkeypatch.setattr(physical, "commit", lambda design, touched, settings, directory, **options:
                        commits.append((sorted(touched.nets), options["diodes"]))
                        or physical.CommitResult(placements={"_41822_": (30240, 7560, "R0")}))
    block = types.SimpleNamespace(getName=lambda: "l2", getDbUnitsPerMicron=lambda: 1000)
    design = types.SimpleNamespace(getBlock=lambda: block)
    changes.replay(design, changes.parse_change_list(CHANGES), physical.Settings(), str(tmp_path), reference={})
    assert applied == [99, 103]
    assert commits == [
        (["_15709_", "net803", "u_l2.tag_q\\[3\\]"],
         [{"index": 101, "name": "eco_diode_101", "master": "sg13g2_antennanp", "net": "_15709_", "x": 22080,
           "y": 7560, "orientation": "R0"},
          {"index": 102, "name": "eco_diode_102", "master": "sg13g2_antennanp", "net": "u_l2.tag_q[3]",
           "x": 17760, "y": 7560, "orientation": "MX"}]),
        (["net934"], []),
    ]


def test_the_reroute_only_reference_makes_no_diode(physical, monkeypatch, tmp_path):
    options = []
    monkeypatch.setattr(physical, "commit", lambda design, touched, settings, directory, **given:
                        options.append((sorted(touched.nets), given)) or physical.CommitResult())
    block = Block()
    block.net("_15709_")
    block.net("net803")
    physical.reroute_only(types.SimpleNamespace(getBlock=lambda: block), ["_15709_", "net803"], physical.Settings(),
                          str(tmp_path))
    assert options[0][0] == ["_15709_", "net803"] and options[0][1]["diodes"] == []


def test_the_reroute_only_reference_reroutes_the_listed_nets_of_a_commit_with_diodes(physical, monkeypatch,
                                                                                      tmp_path):
    rerouted = []
    monkeypatch.setattr(physical, "Names", Lookup)
    monkeypatch.setattr(physical, "reroute_only", lambda design, nets, settings, directory, **options:
                        rerouted.append(nets) or physical.CommitResult())
    block = types.SimpleNamespace(getName=lambda: "l2", getDbUnitsPerMicron=lambda: 1000)
    changes.reroute_only(types.SimpleNamespace(getBlock=lambda: block), changes.parse_change_list(CHANGES),
                         physical.Settings(), str(tmp_path), reference={})
    assert rerouted == [["_15709_", "net803", "u_l2.tag_q\\[3\\]"], ["net934"]]


def test_a_replay_that_lacks_a_diode_or_moves_one_differs_from_the_run(physical):
    run_block = l2_block()
    run_block.cell("eco_diode_101", DIODE, 46, 2, status="FIRM")
    run_block.findInst("eco_diode_101").findITerm("A").connect(run_block.nets["_15709_"])
    run_block.cell("FILLER_1", SPACER, 44, 2)
    same = l2_block()
    same.cell("eco_diode_101", DIODE, 46, 2, status="FIRM")
    same.findInst("eco_diode_101").findITerm("A").connect(same.nets["_15709_"])
    missing = l2_block()
    moved = l2_block()
    moved.cell("eco_diode_101", DIODE, 43, 2, status="FIRM")
    moved.findInst("eco_diode_101").findITerm("A").connect(moved.nets["_15709_"])
    digest = changes.design_digest(run_block, FILL)
    assert changes.digest_differences(changes.design_digest(same, FILL), digest) == []
    assert changes.digest_differences(changes.design_digest(missing, FILL), digest) == \
        ["1 cells only in the run: eco_diode_101"]
    assert changes.digest_differences(changes.design_digest(moved, FILL), digest)[0].startswith(
        "1 cells differ in places: eco_diode_101")


# the report

def commit_table(commits):
    built = report.build(scenes=["func/slow"], before={}, after={}, area={}, edits={}, commits=commits,
                         chosen={"commit": 1, "why": "only commit"}, remaining=[], times={})
    lines = report.summary(built).splitlines()
    header = next(number for number, line in enumerate(lines) if line.startswith("commit "))
    names = [word for word in lines[header].split() if word != "s"]
    rows = []
    for line in lines[header + 1:]:
        if not line.strip():
            break
        rows.append(dict(zip(names, line.split())) if line.split()[0].isdigit() else line)
    return rows


def test_the_commit_table_gives_the_faults_before_and_after_the_diodes_and_the_diodes_kept():
    rows = commit_table([{"commit": 1, "edits": 416, "rerouted_nets": 757, "route_markers": 0,
                          "antenna_before_repair": 3, "antenna_violations": 0, "diodes": 4,
                          "antenna_repair": {"state": "repair"}, "time_s": {"route": 600.0}, "status": "open"}])
    assert [(row["antenna"], row["left"], row["diodes"]) for row in rows] == [("3", "0", "4")]


def test_without_a_diode_master_a_line_under_the_table_says_that_faults_are_not_repaired():
    rows = commit_table([{"commit": number, "edits": 12, "rerouted_nets": 40, "route_markers": 0,
                          "antenna_before_repair": 3, "antenna_violations": 3, "diodes": 0,
                          "antenna_repair": {"state": "off"}, "time_s": {}, "status": "open"} for number in (1, 2)])
    assert [(row["antenna"], row["left"], row["diodes"]) for row in rows[:2]] == [("3", "3", "0")] * 2
    assert len(rows) == 3 and "antenna faults are not repaired" in rows[2]


def test_with_a_diode_master_no_such_line_is_written():
    rows = commit_table([{"commit": 1, "edits": 12, "rerouted_nets": 40, "route_markers": 0,
                          "antenna_before_repair": 0, "antenna_violations": 0, "diodes": 0,
                          "antenna_repair": {"state": "repair"}, "time_s": {}, "status": "clean"}])
    assert len(rows) == 1


def test_the_commit_row_carries_the_antenna_keys_and_counts_faults_after_the_diodes(physical, antenna_step):
    result, _, _ = antenna_step([(REPORT, 2), (AFTER, 1)], rerouted=["net19192", "net803"])
    repair = object.__new__(run.Repair)
    repair.input_faults = {"antenna_violations": 1, "route_markers": 0, "opens": 0}
    physical_row = run.Physical.row(result)
    row = repair.commit_row(run.CommitResult(1, [], physical_row, {}, [], "commits/1", set()))
    assert (row["antenna_before_repair"], row["antenna_violations"], row["diodes"]) == (2, 1, 1)
    assert row["antenna_repair"]["state"] == "repair"
    assert row["antenna_repair"]["nets"]["net19192"]["outcome"] == "cleared"
    assert row["antenna_repair"]["nets"]["_15709_"]["outcome"] == "not_routed"
    assert row["new_faults"] == 0


# the written design

def test_the_written_netlist_leaves_the_diodes_out(physical, monkeypatch, tmp_path):
    commands = quiet_tcl(physical, monkeypatch)
    block = l2_block()
    block.cell("eco_diode_101", DIODE, 46, 2, status="FIRM")
    block.cell("FILLER_1", SPACER, 44, 2)
    assert "sg13g2_antennanp" in physical.physical_only_masters(block)
    assert not {"sg13g2_nor2_1", "sg13g2_buf_1"} & set(physical.physical_only_masters(block))
    physical.write_design(types.SimpleNamespace(writeDb=lambda path: None), block, str(tmp_path))
    verilog = [command for command in commands if command.startswith("write_verilog")]
    assert len(verilog) == 1
    removed = re.search(r"-remove_cells \{([^}]*)\}", verilog[0]).group(1).split()
    assert "sg13g2_antennanp" in removed and "sg13g2_nor2_1" not in removed


def test_the_diodes_go_in_before_the_commit_is_extracted(physical, monkeypatch, tmp_path):
    steps = []
    monkeypatch.setattr(physical, "remove_fill", lambda block, patterns: [])
    monkeypatch.setattr(physical, "legalize", lambda design, block, touched, bound: ({}, {}))
    monkeypatch.setattr(physical, "clear_placements", lambda *arguments: None)
    monkeypatch.setattr(physical, "nets_to_reroute", lambda block, touched, placements, before: ["_15709_"])

    def route_and_check(*arguments, **options):
        steps.append("route")
        arguments[10].files = {"odb": "routed.odb"}

    def antenna_step(design, block, settings, directory, reference, held, result, label, diodes, first_index,
                     area_left_um2):
        steps.append(("antenna", diodes, first_index, area_left_um2))
        result.files = {"odb": "diodes.odb"}

    monkeypatch.setattr(physical, "route_and_check", route_and_check)
    monkeypatch.setattr(physical, "antenna_step", antenna_step)
    monkeypatch.setattr(physical, "extract", lambda database, corners, directory: steps.append(("extract", database))
                        or {})
    monkeypatch.setattr(physical, "unrouted", lambda block: [])
    monkeypatch.setattr(physical, "read_parasitics", lambda design, scenes, spef: steps.append("read"))
    physical.commit_steps(None, l2_block(), physical.Touched(), physical.Settings(), str(tmp_path), {}, "1", [],
                          physical.CommitResult(), [], False, None, 412, 9.5)
    assert steps == ["route", ("antenna", None, 412, 9.5), ("extract", "diodes.odb"), "read"]


def test_at_most_20_sites_are_tried_for_a_gate_over_every_master(physical):
    # held Metal2 stripes over three open rows cover the pin of every sg13g2_antennanp site and of no DIODE_1
    # site, and the three rows hold more than 20 antennanp sites within reach, so the first master spends the
    # gate's 20 tries
    block = Block()
    block.cell("_52207_", NOR, 49, 2)
    block.net("_15709_", "_52207_/A")
    for number in range(len(block.rows)):
        if number not in (1, 2, 3):
            block.block_row(number)
    stripes = [("rect", "Metal2", (site * SITE + 400, ROW, site * SITE + 460, 4 * ROW)) for site in range(100)]
    plans, refused, _ = plan(physical, block, {"_15709_": [fault(physical, "_15709_", "_52207_/A")]},
                             masters=("sg13g2_antennanp", "DIODE_1"), reference={"clknet_leaf_3_clk": stripes})
    assert plans == {} and refused["_15709_"][0] == "no_site"
