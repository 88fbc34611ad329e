import json
import sys

import odb

sys.path.insert(0, sys.argv[-3])
from delphinium_eco import physical  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-2])
block = database.getChip().getBlock()

clocks = sorted(net.getName() for net in block.getNets()
                if net.getSigType() == "CLOCK" and not net.isSpecial() and net.getWire() is not None)
reference = physical.capture(block, clocks)
pins = {name: len(list(block.findNet(name).getITerms())) for name in clocks}
outcome = {"held": len(clocks), "untouched": physical.compare_held(block, reference)}

# a routing session holds the nets as special wires and must give each its own wires and pins back
with physical.Hold(block, clocks):
    outcome["special_during"] = sum(1 for name in clocks if block.findNet(name).isSpecial())
outcome["after_session"] = physical.compare_held(block, reference)
outcome["pins_lost"] = [name for name in clocks if len(list(block.findNet(name).getITerms())) != pins[name]]

# a held net that lost its wire, as a router that rips it up would leave it, is a change
victim = clocks[len(clocks) // 2]
odb.dbWire_destroy(block.findNet(victim).getWire())
outcome["victim"] = victim
outcome["after_rip_up"] = physical.compare_held(block, reference)

with open(sys.argv[-1], "w") as stream:
    json.dump(outcome, stream)
