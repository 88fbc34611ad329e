import json
import os
import sys
import time

from openroad import Design, Tech

sys.path.insert(0, sys.argv[-4])
from delphinium_eco import physical  # noqa: E402

folder, output = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[-3])
block = design.getBlock()

signals = [net for net in block.getNets() if net.getSigType() not in physical.SUPPLY
           and not net.isSpecial() and net.getWire() is not None]
clocks = sorted(net.getName() for net in signals if net.getSigType() == "CLOCK")
candidates = sorted(net.getName() for net in signals if net.getSigType() == "SIGNAL"
                    and 2 <= net.getITermCount() <= 4 and net.getBTermCount() == 0)
nets = candidates[::len(candidates) // 6][:6]
reference = physical.capture(block, clocks)
before = {net.getName(): physical.fingerprint(net) for net in signals}
settings = physical.Settings(threads=3, max_routing_layer="M7")
outcome = {"nets": nets, "signal_nets": len(signals)}

# route the destroyed nets with every other wire held
start = time.monotonic()
_, router_markers, changed, copied = physical.route(design, block, list(nets), clocks, reference,
                                                    settings, folder, hold_others=True)
outcome["route_s"] = round(time.monotonic() - start, 1)
outcome["router_markers"] = [marker.describe() for marker in router_markers]
outcome["held_changed"] = changed
outcome["copied"] = sorted(copied)
outcome["open"] = physical.open_nets(block, nets)
outcome["others_changed"] = sorted(name for name, wire in before.items()
                                   if name not in nets and physical.fingerprint(block.findNet(name)) != wire)
outcome["rerouted_changed"] = sorted(name for name in nets
                                     if physical.fingerprint(block.findNet(name)) != before[name])

# check the written database, and repair beside held wires as a commit does
routed = os.path.join(folder, "routed.odb")
design.writeDb(routed)
boxes = physical.touched_boxes(block, (), nets, router_markers)
die = physical.box_of(block.getDieArea())
margin = round(physical.CHECK_MARGIN_UM * block.getDbUnitsPerMicron())
markers = physical.check_routing(routed, physical.check_region(boxes, die, margin), folder, 3)
outcome["checked"] = [marker.describe() for marker in markers]
outcome["repairable"] = len(physical.repair_targets(markers, clocks, nets, others_held=True))
result = physical.CommitResult(rerouted=list(nets))
left = physical.repair_beside_held(design, block, markers, boxes, clocks, reference, settings,
                                   folder, result, others_held=True)
outcome["repairs"] = result.repairs
outcome["left"] = [marker.describe() for marker in left]
outcome["others_changed_after_repair"] = sorted(
    name for name, wire in before.items()
    if name not in result.rerouted and physical.fingerprint(block.findNet(name)) != wire)
outcome["clocks_changed"] = physical.compare_held(block, reference)

with open(output, "w") as stream:
    json.dump(outcome, stream, indent=1)
