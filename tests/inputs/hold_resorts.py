import dataclasses
import json
import math
import sys
import time

sys.path.insert(0, sys.argv[-4])
from delphinium_eco import changes, hold, physical  # noqa: E402
from delphinium_eco import run as run_module  # noqa: E402
from delphinium_eco.resorts import Resorts, blocked_by_room, room_candidates  # noqa: E402

PS = 1e-12
LACKING_PS = 5.0
SETUP_ROOM_TRIES = 10

case, config_path, result_path = sys.argv[-3:]
begin = time.monotonic()
config = run_module.load_config(config_path)
config = dataclasses.replace(config, physical=dataclasses.replace(config.physical, threads=2),
                             run=dataclasses.replace(config.run, recover_limit=0))
clock = run_module.Clock()
session = run_module.open_session(config, clock)
repair = run_module.Repair(config, session, "/tmp", clock)
engine = repair.engine
engine.start(session.figures(), session.inventory(), session.cell_area())
outcome = {"case": case, "open_s": round(time.monotonic() - begin, 1)}


def write():
    outcome["seconds"] = round(time.monotonic() - begin, 1)
    with open(result_path, "w") as stream:
        json.dump(outcome, stream, indent=1, default=str)


def hold_search(resorts=None):
    """The hold stage's search as the engine runs it, with the endpoints that each candidate serves."""
    engine.predictor.forget()
    graph = session.snapshot()
    engine.room = engine.ledger.RoomLedger(graph, engine.setup_margin, engine.hold_margin, engine.floors,
                                           engine.errors)
    engine.batch_room = None
    if resorts is None:
        search = hold.HoldSearch(graph, engine.predictor, engine.room, engine.sped_up)
    else:
        search = hold.ShiftingHoldSearch(graph, engine.predictor, engine.room, engine.sped_up,
                                         resorts.neighbours)
    candidates, violations = search.run()
    served = {}
    for candidate, endpoints in search.served:
        for endpoint in endpoints:
            served.setdefault(graph.pins[endpoint], []).append(candidate)
    return graph, candidates, violations, served


def describe(candidate):
    return {"cell": candidate.master_to, "chain": candidate.chain, "point": candidate.pins[0],
            "net": candidate.net, "loads": list(candidate.loads), "purpose": candidate.purpose,
            "shifts": [[shift.name, shift.index, shift.to] for shift in getattr(candidate, "shifts", ())]}


if case == "setup_room":
    # an endpoint whose early path is made dont-touch up to the net of its data pin, with the setup margin
    # raised until the fix lacks LACKING_PS of room on that net; every failing endpoint is tried so, and
    # the one for which the setup search finds most to gain is taken
    graph, _, _, _ = hold_search()
    search = hold.HoldSearch(graph, engine.predictor)
    slow = search.slow[0]
    slow_scenes = [scene.name for scene in search.slow]
    cases = []
    for index, need, column in search.failing():
        path = search.early_path(index, column)
        last = search.point_of(index)[0]
        if last is None:
            continue
        rows = []
        upstream = set()
        for pin_index in path:
            point = search.point_of(pin_index)[0]
            if point is None:
                continue
            if point[0] != last[0]:
                upstream.add(point[0])
                continue
            pin = graph.pins[pin_index]
            choice = search.cheapest(pin, need)
            if choice is not None:
                rows.append((pin, search.quick_delay(choice[0], pin, slow.corner, choice[1])))
        if not rows:
            continue
        margin = max(search.setup_room(pin) - late for pin, late in rows) + LACKING_PS * PS
        targets = {}
        for pin, late in rows:
            lack = {scene: late + margin - search.room.setup_room(pin, scene) for scene in slow_scenes}
            targets[pin] = {scene: value for scene, value in lack.items() if value > 0.0}
        cases.append((graph.pins[index], last[0], sorted(upstream), margin, targets, slow.corner in need,
                      margin + max(late for _, late in rows)))

    # the setup paths through the data pins have the slack that the fix lacks room on, so the graph reaches it
    wide = session.snapshot(max(case[-1] for case in cases) + PS)
    screened = []
    for endpoint, data_net, upstream, margin, targets, slow_need, _ in cases:
        for net in upstream:
            session.protected[net] = "dont-touch net"
        engine.predictor.forget()
        engine.predictor.policy.setup_margin = margin
        room = engine.ledger.RoomLedger(wide, margin, engine.hold_margin)
        found = room_candidates(wide, targets, engine.predictor, room, getattr(session, "slack_of", None))
        for net in upstream:
            session.protected.pop(net, None)
        screened.append((-sum(candidate.worth for candidate in found), slow_need, endpoint, data_net, upstream,
                         margin))
    screened.sort()
    outcome["screened"] = {"endpoints": len(screened), "best": [[name, round(-score / PS, 3)]
                                                             for score, _, name, _, _, _ in screened[:5]]}

    # where the data net of an endpoint has no legal site either, the cut case ends in no_site and tests no
    # offer, so the endpoints are tried in that order and the first whose fix lacks room alone is taken
    tried = []
    hold_margin = repair.margin[1]
    for _, _, endpoint, data_net, upstream, margin in screened[:SETUP_ROOM_TRIES]:
        for net in upstream:
            session.protected[net] = "dont-touch net"
        engine.setup_margin = margin
        engine.predictor.policy.setup_margin = margin
        repair.margin = (margin, hold_margin)
        resorts = Resorts(repair, 1, False)
        _, _, violations, served = hold_search(resorts)
        before = {row.object: row for row in violations}
        tried.append([endpoint, before[endpoint].reason if endpoint in before else "fixed"])
        if tried[-1][1] == "no_setup_room":
            break
        for net in upstream:
            session.protected.pop(net, None)
    outcome["tried"] = tried
    outcome.update(endpoint=endpoint, data_net=data_net, dont_touch=upstream, setup_margin_ps=round(margin / PS, 3))
    outcome["before"] = {"reason": before[endpoint].reason if endpoint in before else "fixed",
                         "proof": before[endpoint].proof if endpoint in before else {},
                         "blocked": sorted(name for name, row in before.items() if blocked_by_room(row))}
    write()
    applied = []
    again = resorts.after_hold(violations, set(), applied)
    offer = resorts.offer or {}
    outcome["offer"] = {"again": again, "candidates": offer.get("candidates"), "setup_edits": offer.get("setup_edits"),
                        "moves": sorted(f"{edit.candidate.move} {edit.candidate.instance} {edit.candidate.master_to}"
                                        for edit in applied),
                        "points": offer.get("points", {}).get(endpoint)}
    write()

    graph, _, violations, served = hold_search(resorts)
    after = {row.object: row for row in violations}
    resorts.after_hold(violations, set(), applied)
    fixes = served.get(endpoint, [])
    outcome["after"] = {"reason": after[endpoint].reason if endpoint in after else "fixed",
                        "proof": after[endpoint].proof if endpoint in after else {},
                        "fixes": [describe(candidate) for candidate in fixes],
                        "still_blocked": sorted(name for name, row in after.items() if blocked_by_room(row))}
    write()

    # the fix is applied and timed, and the batch's own checks keep or undo it
    if fixes:
        kept = repair.apply_batch(engine.batch(fixes, graph), 1)
        slacks = session.pin_slacks([endpoint])
        outcome["applied"] = {"kept": len(kept), "undone": dict(repair.undone), "slack_ps": {
            scene: [round(value / PS, 2) for value in rows[endpoint][:2]]
            for scene, rows in slacks.items() if endpoint in rows}}

elif case == "shift":
    # every free run of the site map is cut to one site short of the narrowest delay cell, so no free site is left
    site_map = session.sites()
    site_width = site_map.rows[0].site_width
    narrowest = min(math.ceil(engine.predictor.width(master) * site_map.dbu / site_width - 1e-6)
                    for master in hold.HoldSearch(session.snapshot(), engine.predictor).delay_cells())
    gap_sites = narrowest - 1
    cut = 0
    for number, used in enumerate(site_map.used):
        free = (used == 0).astype(int)
        index = 0
        while index < len(free):
            if not free[index]:
                index += 1
                continue
            end = index
            while end < len(free) and free[end]:
                end += 1
            if end - index > gap_sites:
                site_map.occupy(number, index + gap_sites, end - index - gap_sites)
                cut += 1
            index = end
    outcome["runs_cut"] = cut
    outcome["free_run_sites"] = gap_sites

    graph, plain, plain_violations, plain_served = hold_search()
    resorts = Resorts(repair, 1, False)
    graph, candidates, violations, served = hold_search(resorts)

    # of the endpoints that nothing fixes without neighbours and one shifted insertion fixes with them,
    # the one whose insertion lies nearest a RAM
    block = session.block
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    dbu = block.getDbUnitsPerMicron()
    best = None
    for endpoint, fixes in sorted(served.items()):
        if endpoint in plain_served or len(fixes) != 1 or not getattr(fixes[0], "shifts", ()) \
                or fixes[0].purpose != "hold":
            continue
        x, y = (value * dbu for value in fixes[0].location[:2])
        for box in macros:
            gap = max(box.xMin() - x, 0, x - box.xMax()) + max(box.yMin() - y, 0, y - box.yMax())
            if best is None or gap < best[0]:
                best = (gap, endpoint)
    endpoint = best[1]
    fixes = served[endpoint]
    outcome.update(endpoint=endpoint, ram_gap_um=round(best[0] / dbu, 3))
    reasons = {row.object: row for row in plain_violations}
    outcome["without_neighbours"] = {
        "reason": reasons[endpoint].reason if endpoint in reasons else "fixed",
        "not_tried": reasons[endpoint].proof.get("neighbours_not_tried") if endpoint in reasons else None,
        "fixes": len(plain_served.get(endpoint, []))}
    reasons = {row.object: row for row in violations}
    outcome["with_neighbours"] = {
        "reason": reasons[endpoint].reason if endpoint in reasons else "fixed",
        "fixes": [describe(candidate) for candidate in fixes],
        "all_shifted": sum(1 for candidate in candidates if getattr(candidate, "shifts", ())),
        "candidates": len(candidates), "reasons": sorted({row.reason for row in violations})}
    write()

    kept = repair.apply_batch(engine.batch(fixes, graph), 1)
    edits = resorts.shifted(kept)
    moves = [edit for edit in edits if edit.candidate.purpose == "hold:shift"]
    inserts = [edit for edit in edits if edit.candidate.move == "insert"]
    shifts = getattr(fixes[0], "shifts", ()) if fixes else ()
    outcome["edits"] = {"inserts": len(inserts), "moves": len(moves), "undone": dict(repair.undone),
                        "move_um": [round(abs(shift.to - shift.index) * site_map.rows[shift.row].site_width / dbu, 3)
                                    for shift in shifts]}
    write()

    # the physical commit's placement on these edits, with fill out as the commit takes it
    physical.remove_fill(block, config.cells.fill)
    names = [name for edit in inserts for name in edit.new_instances] + [edit.candidate.instance for edit in moves]
    outcome["overlaps"] = physical.placement_faults(block, names)
    touched = physical.touched_by(block, edits)
    outcome["touched"] = {
        "kept": sorted(touched.kept), "new": sorted(touched.new),
        "moved_nets_rerouted": all(edit.candidate.nets <= {physical.unescape(net) for net in touched.nets}
                                   for edit in moves)}
    places = {edit.candidate.instance: edit.candidate.location for edit in moves}
    placements, displacement = physical.legalize(session.design, block, touched, config.physical.max_displacement_um)
    for name in touched.kept:
        inst = block.findInst(name)
        placements[name] = (*inst.getLocation(), inst.getOrient())
    outcome["placed_as_planned"] = bool(places) and all(
        tuple(placements[name][:2]) == tuple(place[:2]) for name, place in places.items())
    outcome["new_cells_moved_dbu"] = {name: value for name, value in displacement.items() if name in touched.new}

    # the moves go through the change list and replay as resizes that keep their master
    text = changes.format_change_list(edits, session.design_name(), session.dbu(), placements, commits=1)
    listed = [line for line in text.splitlines() if line.startswith("eco_resize")]
    outcome["change_list_moves"] = listed
    parsed = changes.parse_change_list(text)
    replayed = [edit for edit in parsed.edits if edit.candidate.move == "resize"]
    for edit in replayed:
        inst = block.findInst(edit.candidate.instance)
        inst.setLocation(0, 0)
        changes.apply_edit(block, edit)
    outcome["replayed_in_place"] = bool(replayed) and all(
        tuple(block.findInst(edit.candidate.instance).getLocation()) == tuple(edit.candidate.location[:2])
        for edit in replayed)

write()
session.close()
