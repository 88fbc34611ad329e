import importlib
import re
import sys
import types

import pytest

import delphinium_eco
from delphinium_eco.changes import (ChangeListError, apply_edit, parse_change_list, read_change_list,
                                    reroute_only, rerouted_nets, write_change_list)
from delphinium_eco.model import Candidate, Edit

# the chain and insert lines of the specification's change list example
CHAIN_LINE = ("eco_chain        6 3 BUFx2_ASAP7_75t_R u_core/n88 {u_core/_201_/A} "
              "{11016 43200 R0} {11232 43200 R0} {11448 43200 R0}")
INSERT_LINE = ("eco_insert       3 eco_buf_3 eco_net_3 BUFx2_ASAP7_75t_R u_core/n88 "
               "{u_core/_201_/A u_core/_202_/B} 11016 43200 MX")
LOCATIONS = ((11016, 43200, "R0"), (11232, 43200, "R0"), (11448, 43200, "R0"))


def change_list(*lines, reroute=None):
    text = "# delphinium-eco change list 1\n# design core  dbu 1000  commit 1\n"
    text += "".join(line + "\n" for line in lines)
    if reroute is not None:
        text += "eco_reroute      1 " + " ".join(reroute) + "\n"
    return text + "eco_commit       1\n# end\n"


def refused(tmp_path, text, line):
    path = tmp_path / "changes.tcl"
    path.write_text(text)
    with pytest.raises(ChangeListError) as caught:
        read_change_list(str(path))
    message = str(caught.value)
    assert re.search(rf"(line\s*{line}\b|:{line}\b)", message), message
    return message


def words(line):
    return " ".join(line.split())


def command_lines(text):
    return [line for line in text.splitlines() if line and not line.startswith("#")]


def chain_edit():
    return Edit(6, 1, Candidate(move="insert", master_to="BUFx2_ASAP7_75t_R", net="u_core/n88",
                                loads=("u_core/_201_/A",), location=LOCATIONS[0], chain=3,
                                chain_locations=LOCATIONS),
                new_instance="eco_buf_6", new_net="eco_net_6")


# reading and writing

def test_specification_chain_line_reads_back(tmp_path):
    path = tmp_path / "changes.tcl"
    path.write_text(change_list(CHAIN_LINE))
    edits = read_change_list(str(path)).edits
    assert len(edits) == 1
    chain = edits[0]
    assert chain.index == 6
    assert chain.commit == 1
    assert chain.candidate.move == "insert"
    assert chain.candidate.chain == 3
    assert chain.candidate.master_to == "BUFx2_ASAP7_75t_R"
    assert chain.candidate.net == "u_core/n88"
    assert tuple(chain.candidate.loads) == ("u_core/_201_/A",)
    assert tuple(tuple(location) for location in chain.candidate.chain_locations) == LOCATIONS


def test_chain_is_written_as_the_specification_line(tmp_path):
    path = tmp_path / "changes.tcl"
    write_change_list(str(path), [chain_edit()], "core", 1000, commits=1)
    text = path.read_text()
    assert [words(line) for line in command_lines(text)] == [words(CHAIN_LINE), "eco_commit 1"]

    again = tmp_path / "again.tcl"
    write_change_list(str(again), read_change_list(str(path)).edits, "core", 1000, commits=1)
    assert again.read_text() == text


def test_chain_of_one_is_written_as_eco_insert(tmp_path):
    location = (11016, 43200, "MX")
    edit = Edit(3, 1, Candidate(move="insert", master_to="BUFx2_ASAP7_75t_R", net="u_core/n88",
                                loads=("u_core/_201_/A", "u_core/_202_/B"), location=location, chain=1,
                                chain_locations=(location,)),
                new_instance="eco_buf_3", new_net="eco_net_3")
    path = tmp_path / "changes.tcl"
    write_change_list(str(path), [edit], "core", 1000, commits=1)
    assert [words(line) for line in command_lines(path.read_text())] == [words(INSERT_LINE), "eco_commit 1"]
    assert read_change_list(str(path)).edits[0].candidate.chain == 1


MALFORMED = {
    "fewer locations than cells": CHAIN_LINE.replace(" {11448 43200 R0}", ""),
    "more locations than cells": CHAIN_LINE + " {11664 43200 R0}",
    "count not an integer": CHAIN_LINE.replace(" 6 3 ", " 6 three "),
    "no cells": "eco_chain        6 0 BUFx2_ASAP7_75t_R u_core/n88 {u_core/_201_/A}",
    "location without orientation": CHAIN_LINE.replace("{11232 43200 R0}", "{11232 43200}"),
    "unknown orientation": CHAIN_LINE.replace("{11232 43200 R0}", "{11232 43200 R45}"),
    "location not an integer": CHAIN_LINE.replace("{11232 43200 R0}", "{11232.5 43200 R0}"),
    "empty load list": CHAIN_LINE.replace("{u_core/_201_/A}", "{}"),
    "no driver net": CHAIN_LINE.replace(" u_core/n88", ""),
}


@pytest.mark.parametrize("line", MALFORMED.values(), ids=MALFORMED.keys())
def test_malformed_chain_line_is_refused_with_its_line_number(tmp_path, line):
    message = refused(tmp_path, change_list(line), line=3)
    assert "unknown command" not in message


# reroute-only

def source_of(net, origin):
    seen = set()
    while net in origin and net not in seen:
        seen.add(net)
        net = origin[net]
    return net


def test_chain_nets_stand_for_the_net_they_were_split_from():
    _, origin = rerouted_nets(parse_change_list(change_list(CHAIN_LINE)))
    for net in ("eco_net_6", "eco_net_6_2", "eco_net_6_3"):
        assert source_of(net, origin) == "u_core/n88"


# a stand-in for OpenDB, holding what apply_edit and reroute_only reach

class MasterTerm:
    def __init__(self, name, io_type, sig_type="SIGNAL"):
        self.name = name
        self.io_type = io_type
        self.sig_type = sig_type

    def getName(self):
        return self.name

    def getIoType(self):
        return self.io_type

    def getSigType(self):
        return self.sig_type


class Master:
    def __init__(self, name, inputs, output):
        self.name = name
        self.terms = ([MasterTerm(pin, "INPUT") for pin in inputs] + [MasterTerm(output, "OUTPUT")]
                      + [MasterTerm("VDD", "INOUT", "POWER"), MasterTerm("VSS", "INOUT", "GROUND")])

    def getName(self):
        return self.name

    def getMTerms(self):
        return list(self.terms)

    def findMTerm(self, name):
        return next((term for term in self.terms if term.name == name), None)

    def isSequential(self):
        return False


class InstancePin:
    def __init__(self, inst, term):
        self.inst = inst
        self.term = term
        self.net = None

    def getInst(self):
        return self.inst

    def getMTerm(self):
        return self.term

    def getName(self, separator="/"):
        return self.inst.name + separator + self.term.name

    def getNet(self):
        return self.net

    def getSigType(self):
        return self.term.sig_type

    def getIoType(self):
        return self.term.io_type

    def isOutputSignal(self):
        return self.term.io_type == "OUTPUT" and self.term.sig_type == "SIGNAL"

    def isInputSignal(self):
        return self.term.io_type == "INPUT" and self.term.sig_type == "SIGNAL"

    def connect(self, net, *rest):
        self.disconnect()
        self.net = net
        net.pins.append(self)

    def disconnect(self):
        if self.net is not None:
            self.net.pins.remove(self)
        self.net = None


class Net:
    def __init__(self, block, name):
        self.block = block
        self.name = name
        self.pins = []

    def getName(self):
        return self.name

    def getITerms(self):
        return list(self.pins)

    def getBTerms(self):
        return []

    def isSpecial(self):
        return False

    def getSigType(self):
        return "SIGNAL"

    def getBlock(self):
        return self.block


class Instance:
    def __init__(self, block, master, name):
        self.block = block
        self.master = master
        self.name = name
        self.pins = {term.name: InstancePin(self, term) for term in master.terms}
        self.location = (0, 0)
        self.orientation = "R0"
        self.status = "NONE"

    def getName(self):
        return self.name

    def getMaster(self):
        return self.master

    def getBlock(self):
        return self.block

    def findITerm(self, name):
        return self.pins.get(name)

    def getITerms(self):
        return list(self.pins.values())

    def setLocation(self, x, y):
        self.location = (x, y)

    def getLocation(self):
        return self.location

    def setOrient(self, orientation):
        self.orientation = orientation

    def getOrient(self):
        return self.orientation

    def setPlacementStatus(self, status):
        self.status = status

    def getPlacementStatus(self):
        return self.status


class Database:
    def __init__(self, masters):
        self.masters = {master.name: master for master in masters}

    def findMaster(self, name):
        return self.masters.get(name)


class Block:
    def __init__(self, database):
        self.database = database
        self.insts = {}
        self.nets = {}

    def getName(self):
        return "core"

    def getDbUnitsPerMicron(self):
        return 1000

    def getDb(self):
        return self.database

    def findInst(self, name):
        return self.insts.get(name)

    def findNet(self, name):
        return self.nets.get(name)

    def getInsts(self):
        return list(self.insts.values())

    def getNets(self):
        return list(self.nets.values())


def create_instance(block, master, name, *rest):
    if name in block.insts:
        return None
    block.insts[name] = Instance(block, master, name)
    return block.insts[name]


def create_net(block, name, *rest):
    if name in block.nets:
        return None
    block.nets[name] = Net(block, name)
    return block.nets[name]


@pytest.fixture
def opendb(monkeypatch):
    module = types.ModuleType("odb")
    module.dbInst_create = create_instance
    module.dbNet_create = create_net
    module.dbInst = types.SimpleNamespace(create=create_instance)
    module.dbNet = types.SimpleNamespace(create=create_net)
    monkeypatch.setitem(sys.modules, "odb", module)
    # the physical module binds odb when first imported, so it is loaded against the stand-in
    # here and dropped again afterwards
    sys.modules.pop("delphinium_eco.physical", None)
    yield importlib.import_module("delphinium_eco.physical")
    sys.modules.pop("delphinium_eco.physical", None)
    if hasattr(delphinium_eco, "physical"):
        delattr(delphinium_eco, "physical")


def start_block():
    # u_core/_100_ drives u_core/n88, which loads u_core/_201_/A and u_core/_202_/A
    database = Database([Master("BUFx2_ASAP7_75t_R", ["A"], "Y"), Master("BUFx4_ASAP7_75t_R", ["A"], "Y"),
                         Master("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y")])
    block = Block(database)
    driver = create_instance(block, database.findMaster("BUFx4_ASAP7_75t_R"), "u_core/_100_")
    first = create_instance(block, database.findMaster("NAND2x1_ASAP7_75t_R"), "u_core/_201_")
    second = create_instance(block, database.findMaster("NAND2x1_ASAP7_75t_R"), "u_core/_202_")
    net = create_net(block, "u_core/n88")
    for pin in (driver.findITerm("Y"), first.findITerm("A"), second.findITerm("A")):
        pin.connect(net)
    return block


def net_of(block, pin):
    instance, name = pin.rsplit("/", 1)
    net = block.findInst(instance).findITerm(name).getNet()
    return net.getName() if net is not None else None


def test_chain_cells_and_nets_are_named_and_joined_in_order(opendb):
    block = start_block()
    edit = parse_change_list(change_list(CHAIN_LINE)).edits[0]
    apply_edit(block, edit)

    cells = ["eco_buf_6", "eco_buf_6_2", "eco_buf_6_3"]
    nets = ["eco_net_6", "eco_net_6_2", "eco_net_6_3"]
    for cell in cells:
        assert block.findInst(cell) is not None, cell
        assert block.findInst(cell).getMaster().getName() == "BUFx2_ASAP7_75t_R"
    for net in nets:
        assert block.findNet(net) is not None, net

    # eco_buf_6 takes the driver net, each net is named after its driver, the last drives the loads
    inputs = ["u_core/n88"] + nets[:-1]
    for cell, source, net in zip(cells, inputs, nets):
        assert net_of(block, f"{cell}/A") == source
        assert net_of(block, f"{cell}/Y") == net
    assert net_of(block, "u_core/_201_/A") == "eco_net_6_3"
    assert net_of(block, "u_core/_202_/A") == "u_core/n88"
    assert net_of(block, "u_core/_100_/Y") == "u_core/n88"

    for cell, (x, y, orientation) in zip(cells, LOCATIONS):
        inst = block.findInst(cell)
        assert tuple(inst.getLocation()) == (x, y)
        assert inst.getOrient() == orientation


@pytest.mark.parametrize("reroute", [None, ["eco_net_6", "eco_net_6_2", "eco_net_6_3", "u_core/n88"],
                                     ["eco_net_6_3"]],
                         ids=["touched nets", "full record", "last net only"])
def test_reroute_only_maps_chain_nets_to_the_net_they_were_split_from(opendb, monkeypatch, tmp_path, reroute):
    rerouted = []
    monkeypatch.setattr(opendb, "capture", lambda block, held=(), *rest, **options: {})
    monkeypatch.setattr(opendb, "reroute_only",
                        lambda design, nets, *rest, **options: rerouted.append(sorted(nets)))
    block = start_block()
    design = types.SimpleNamespace(getBlock=lambda: block)
    settings = types.SimpleNamespace(held_nets=())
    reroute_only(design, parse_change_list(change_list(CHAIN_LINE, reroute=reroute)), settings, str(tmp_path))
    assert rerouted == [["u_core/n88"]]
