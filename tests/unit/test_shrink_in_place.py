from delphinium_eco.model import Candidate, Edit

from test_chain_changes import Database, Master, create_instance, create_net, opendb, Block  # noqa: F401


class Sized(Master):
    def __init__(self, name, width):
        super().__init__(name, ["A", "B"], "Y")
        self.width = width

    def getWidth(self):
        return self.width

    def getHeight(self):
        return 270


def block_with(*masters):
    database = Database(list(masters))
    block = Block(database)
    cell = create_instance(block, database.findMaster("XNOR2x2"), "u1")
    for pin, name in (("A", "a"), ("B", "b"), ("Y", "y")):
        cell.findITerm(pin).connect(create_net(block, name))
    return block


def resize(master_from, master_to):
    return Edit(index=1, commit=1, candidate=Candidate("resize", instance="u1", master_from=master_from,
                                                        master_to=master_to))


def test_a_shrinking_cell_keeps_its_place_and_only_its_nets_are_rerouted(opendb):
    block = block_with(Sized("XNOR2x2", 648), Sized("XNOR2x1", 540))
    touched = opendb.touched_by(block, [resize("XNOR2x2", "XNOR2x1")])
    assert touched.resized == set()
    assert touched.kept == {"u1"}
    assert touched.nets == {"a", "b", "y"}


def test_a_growing_cell_is_legalized(opendb):
    block = block_with(Sized("XNOR2x2", 648), Sized("XNOR2x4", 864))
    touched = opendb.touched_by(block, [resize("XNOR2x2", "XNOR2x4")])
    assert touched.resized == {"u1"}
