import math

import numpy as np

from .hold import HoldSearch
from .ledger import _csr, _reach
from .model import Candidate, Edit
from .setup import SetupSearch
from .sitemap import Neighbours
from .worth import Sweep, Worth, endpoint_pins, fanin_shares

PS = 1e-12
ROOM_POINTS = 3
MOST_SHIFTED = 3
WIDE_SNAPSHOT_PS = 1.0


def _ps(value):
    return round(value / PS, 3) if math.isfinite(value) else None


# setup room for hold points

def blocked_by_room(violation):
    """True for a hold violation that some point lacks setup room for, whether it ends as no_setup_room or no_site."""
    if violation.kind != "hold" or violation.reason not in ("no_setup_room", "no_site"):
        return False
    return any(point.get("failure") in ("setup_room", "no_site_or_room") for point in violation.proof.get("points", ()))


def blocking_points(graph, predictor, violations, room=None):
    """Setup room that each point of a hold violation blocked by room lacks for its cheapest fix.

    Returns {pin name: {slow scene: deficit in s}} and, per endpoint, the
    points offered with their windows. At most ROOM_POINTS points of each
    endpoint are offered, those that lack least first.
    """
    search = HoldSearch(graph, predictor, room.fork() if room is not None else None)
    failing = {graph.pins[index]: (index, need, column) for index, need, column in search.failing()}
    slow_corner = search.slow[0].corner if search.slow else None
    margin = search.policy.setup_margin
    targets = {}
    offered = {}
    for violation in violations:
        if not blocked_by_room(violation) or violation.object not in failing:
            continue
        index, need, column = failing[violation.object]
        rows = []
        for pin_index in search.early_path(index, column):
            point, _ = search.point_of(pin_index)
            if point is None:
                continue
            pin = graph.pins[pin_index]
            choice = search.cheapest(pin, need)
            if choice is None or slow_corner is None:
                continue
            master, count, _ = choice
            late = search.quick_delay(master, pin, slow_corner, count)
            deficits = {}
            for scene in search.slow:
                left = search.room.setup_room(pin, scene.name)
                if math.isfinite(left) and late + margin > left:
                    deficits[scene.name] = late + margin - left
            if deficits:
                rows.append((max(deficits.values()), pin, master, count, late, deficits))
        rows.sort(key=lambda row: (row[0], row[1]))
        offered[violation.object] = []
        for deficit, pin, master, count, late, deficits in rows[:ROOM_POINTS]:
            wanted = targets.setdefault(pin, {})
            for scene, value in deficits.items():
                wanted[scene] = max(wanted.get(scene, 0.0), value)
            offered[violation.object].append({
                "pin": pin, "cell": master, "cells": count, "slow_delay_ps": _ps(late),
                "setup_room_ps": _ps(search.setup_room(pin)), "lacking_ps": _ps(deficit)})
    return targets, offered


def room_worth(graph, targets, tau):
    """Worth of the arcs on the setup paths through each target pin, seeded by the room it lacks.

    targets maps a pin name to {slow scene: deficit in s}. Each endpoint in
    the pin's fan-out whose slack lies below the pin's slack plus its deficit
    is seeded with the smaller of the two gaps, and the sweep runs only over
    arcs of the pin's own fan-in and fan-out cones, so the worth stays on
    paths that pass through it.
    """
    sweep = Sweep(graph)
    count = len(graph.pins)
    arcs = sweep.arc_from.size
    slack_table = np.asarray(graph.setup_slack, dtype=float).reshape(count, -1)
    endpoints = endpoint_pins(graph)
    forward = _csr(count, sweep.arc_from, sweep.arc_to)
    backward = _csr(count, sweep.arc_to, sweep.arc_from)
    total = Worth(np.zeros(arcs), np.zeros(count), np.zeros(arcs), level=sweep.level)
    cones = {}

    for column, scene in enumerate(graph.scenes):
        if scene.role != "slow":
            continue
        slack = slack_table[:, column]
        flow_total, node_total = np.zeros(arcs), np.zeros(count)
        flow_count, node_count = np.zeros(arcs), np.zeros(count)
        for pin, deficits in sorted(targets.items()):
            deficit = deficits.get(scene.name, 0.0)
            index = graph.pin_index.get(pin)
            if index is None or deficit <= 0.0 or not math.isfinite(slack[index]):
                continue
            if index not in cones:
                cones[index] = (_reach(*forward, index, count), _reach(*backward, index, count))
            down, up = cones[index]
            through = (down[sweep.arc_from] & down[sweep.arc_to]) | (up[sweep.arc_from] & up[sweep.arc_to])
            chosen = np.flatnonzero(through)
            share = np.zeros(arcs)
            if chosen.size:
                share[chosen] = fanin_shares(sweep.arc_from[chosen], sweep.arc_to[chosen], count, slack, tau)
            target = slack[index] + deficit
            ends = endpoints[down[endpoints] & np.isfinite(slack[endpoints]) & (slack[endpoints] < target)]
            if ends.size == 0:
                continue
            seed = np.zeros(count)
            seed[ends] = np.minimum(deficit, target - slack[ends])
            flow, node = sweep.run(seed, share)
            ones = np.zeros(count)
            ones[ends] = 1.0
            flow_ones, node_ones = sweep.run(ones, share)
            flow_total += flow
            node_total += node
            flow_count += flow_ones
            node_count += node_ones
        total.arc += flow_total
        total.pin += node_total
        total.count += flow_count
        total.scenes.append(scene.name)
        total.per_scene[scene.name] = flow_total
        total.per_scene_count[scene.name] = flow_count
        total.pin_count[scene.name] = node_count
    return total


def room_candidates(graph, targets, predictor, room=None, slack_of=None):
    """Setup candidates that make room at the target pins, ranked as the setup pass ranks them."""
    if not targets:
        return []
    worth = room_worth(graph, targets, predictor.policy.tau)
    found = SetupSearch(graph, worth, predictor, room, slack_of).candidates()
    for candidate in found:
        candidate.purpose = "setup:room"
    return found


# neighbours

class LazyNeighbours:
    """A sitemap.Neighbours that is built on the first gap asked for, since most passes need none."""

    def __init__(self, build):
        self.build = build
        self.built = None

    def fresh(self):
        if self.built is not None:
            self.built.fresh()

    def __getattr__(self, name):
        if name in ("build", "built"):
            raise AttributeError(name)
        if self.built is None:
            self.built = self.build()
        return getattr(self.built, name)


def neighbours_of(repair, number):
    """Neighbours over the session's site map: placed standard cells with no protected pin or net.

    Cells that an edit of this commit made or changed stay where they are,
    and so does every cell with a pin on a held net, because a held wire
    cannot follow it.
    """
    session = repair.session
    block = session.block
    site_map = session.sites()
    held = set(repair.physical.settings.held_nets)
    edited = set()
    for edit in repair.edits:
        if edit.commit == number:
            edited.update(edit.new_instances)
            # both cells of a joint sizing
            edited.update(member.instance for member in edit.candidate.members or (edit.candidate,))
    cells, nets, records = {}, {}, {}
    for inst in block.getInsts():
        if inst.getPlacementStatus() != "PLACED":
            continue
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or session._is_fill(master):
            continue
        name = _unescape(inst.getName())
        if name in edited or session.is_protected(name):
            continue
        names = set()
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if net is None:
                continue
            net_name = _unescape(net.getName())
            if net.getName() in held or net.isSpecial() or net.getSigType() != "SIGNAL" \
                    or session.is_protected(net_name) or session.is_protected(f"{name}/{term.getMTerm().getName()}"):
                break
            names.add(net_name)
        else:
            x, y = inst.getLocation()
            cells[name] = (x, y, master.getWidth())
            nets[name] = frozenset(names)
            records[name] = inst
    bound = int(round(float(repair.config.physical.max_displacement_um) * site_map.dbu))
    return Neighbours(site_map, cells, bound, MOST_SHIFTED, clear=_clearance(repair, records), nets=nets)


def _clearance(repair, records):
    physical = repair.physical
    module = physical.module
    block = repair.session.block
    state = {}

    def clear(name, x, y):
        # a cell moved under a held wire fails the commit's placement, which would strand the move
        if "index" not in state:
            state["rules"] = module.clearance_rules(block.getDb().getTech())
            state["index"] = module.held_index(block, physical.reference)
        inst = records[name]
        before = inst.getLocation()
        inst.setLocation(x, y)
        try:
            faults = module.clearance_faults(module.cell_shapes(inst), state["index"], *state["rules"])
        finally:
            inst.setLocation(*before)
        return not faults

    return clear


def _unescape(name):
    from .session import unescape

    return unescape(name)


# pass hooks

class Resorts:
    """The hold repair's last resorts within one logical pass.

    install() gives the hold search its neighbours, shifted() turns the
    planned moves of the applied insertions into edits, and after_hold()
    offers the setup paths that block the pass's no_setup_room violations,
    and the no_site ones where some point also lacks room, to the setup pass
    once, returning True when the hold stage is to run again.
    """

    def __init__(self, repair, number, last):
        self.repair = repair
        self.number = number
        self.last = last
        self.neighbours = LazyNeighbours(lambda: neighbours_of(repair, number))
        self.offer = None

    def install(self):
        # the last commit routes only its delay cells' nets, so it moves no neighbour
        predictor = getattr(self.repair.engine, "predictor", None)
        if predictor is not None:
            predictor.neighbours = None if self.last else self.neighbours

    def remove(self):
        predictor = getattr(self.repair.engine, "predictor", None)
        if predictor is not None:
            predictor.neighbours = None

    # shifted neighbours

    def shifted(self, kept):
        """Kept edits, each insertion into an opened gap followed by an edit per moved cell."""
        result = []
        dropped = False
        for edit in kept:
            result.append(edit)
            shifts = getattr(edit.candidate, "shifts", ())
            if not shifts or edit.candidate.move != "insert":
                continue
            moves = self.move_cells(edit, shifts)
            if moves is None:
                self.drop(edit)
                result.pop()
                dropped = True
                continue
            result.extend(moves)
        if dropped:
            self.repair.session.update()
        return result

    def move_cells(self, edit, shifts):
        """Edits that move the planned cells, or None when the gap no longer opens as planned."""
        repair = self.repair
        session = repair.session
        neighbours = self.neighbours
        site_map = session.sites()
        cells = []
        for shift in shifts:
            inst = session.instances.get(shift.name)
            row = site_map.rows[shift.row]
            if inst is None or tuple(inst.getLocation()) != (row.x + shift.index * row.site_width, row.y):
                return None
            box = inst.getBBox()
            cells.append((shift, inst, row, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

        # every old place is given up first, since the cells of one side move in a train
        for _, _, _, old in cells:
            site_map.release_box(old)
        if not all(site_map.is_free(shift.row, shift.to, shift.width) for shift, _, _, _ in cells):
            for _, _, _, old in cells:
                site_map.take_box(old)
            return None
        for shift, inst, row, _ in cells:
            inst.setLocation(row.x + shift.to * row.site_width, row.y)
            box = inst.getBBox()
            site_map.take_box((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not all(self.alone(session.instances.get(name), site_map) for name in edit.new_instances):
            for shift, inst, row, old in cells:
                box = inst.getBBox()
                site_map.release_box((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                inst.setLocation(old[0], old[1])
            for _, _, _, old in cells:
                site_map.take_box(old)
            return None

        moves = []
        for shift, inst, _, _ in cells:
            master = inst.getMaster().getName()
            x, y = inst.getLocation()
            candidate = Candidate(move="resize", instance=shift.name, master_from=master, master_to=master,
                                  location=(int(x), int(y), inst.getOrient()),
                                  nets=neighbours.nets.get(shift.name, frozenset()), purpose="hold:shift")
            moves.append(Edit(index=repair.next_index, commit=self.number, candidate=candidate,
                              undo={"master": master}))
            repair.next_index += 1
            neighbours.drop(shift.name)
        repair.edits.extend(moves)
        return moves

    @staticmethod
    def alone(inst, site_map):
        if inst is None:
            return False
        box = inst.getBBox()
        for number, row in site_map._rows_under(box.yMin(), box.yMax()):
            first, last = site_map._span(row, box.xMin(), box.xMax())
            if np.any(site_map.used[number][first:last] > 1):
                return False
        return True

    def drop(self, edit):
        # the gap closed since the search, so the insertion goes until the next pass
        from .run import _identity

        repair = self.repair
        repair.session.undo(edit)
        repair.engine.refund(edit.candidate)
        repair.rejected.add(_identity(edit.candidate))
        if edit in repair.edits:
            repair.edits.remove(edit)
        repair.undone["gap_closed"] = repair.undone.get("gap_closed", 0) + 1

    # setup room

    def after_hold(self, unfixable, touched, applied):
        blocked = [row for row in unfixable if blocked_by_room(row)]
        if self.offer is not None:
            self.settle(blocked)
            return False
        if not blocked:
            return False
        self.offer = self.hand_back(blocked, touched, applied)
        if not self.offer["setup_edits"]:
            self.settle(blocked)
            return False
        return True

    def settle(self, blocked):
        """Give each verdict blocked by setup room the record of what the setup pass was offered for it.

        A verdict whose endpoint was not offered, because the offer of this
        pass was already made, proves nothing and is no_candidate.
        """
        offer = self.offer
        for violation in blocked:
            points = offer["points"].get(violation.object)
            if points is None:
                violation.reason = "no_candidate"
                violation.proof["setup_room_not_offered"] = "the setup pass was offered other paths in this pass"
                continue
            violation.proof["offered_to_setup"] = {
                "points": points, "candidates": offer["candidates"], "setup_edits": offer["setup_edits"],
                "pass": self.number}

    def hand_back(self, blocked, touched, applied):
        from .run import NO_REROUTE_MOVES, _identity, _neighbourhood

        repair = self.repair
        engine = repair.engine
        session = repair.session
        clock = repair.clock

        graph = clock.timed("logical.snapshot", session.snapshot)
        room = engine.ledger.RoomLedger(graph, engine.setup_margin, engine.hold_margin, engine.floors, engine.errors)
        targets, points = blocking_points(graph, engine.predictor, blocked, room)
        offer = {"points": points, "candidates": 0, "setup_edits": 0}
        if not targets:
            return offer

        # the setup paths through the points may end at endpoints with room, which the usual snapshot leaves out
        slack = np.asarray(graph.setup_slack, dtype=float).reshape(len(graph.pins), -1)
        limit = max(float(np.min(slack[graph.pin_index[pin]])) + max(deficits.values())
                    for pin, deficits in targets.items())
        wide = clock.timed("logical.snapshot", session.snapshot, max(limit, engine.setup_margin) + WIDE_SNAPSHOT_PS)
        engine.room = engine.ledger.RoomLedger(wide, engine.setup_margin, engine.hold_margin, engine.floors,
                                               engine.errors)
        engine.batch_room = engine.room
        found = clock.timed("logical.search", room_candidates, wide, targets, engine.predictor, engine.room,
                            getattr(session, "slack_of", None))
        found = [candidate for candidate in found if _identity(candidate) not in repair.rejected]
        if self.last:
            found = [candidate for candidate in found if candidate.move in NO_REROUTE_MOVES]
        offer["candidates"] = len(found)
        batch = engine.batch(found, wide)
        if not batch:
            return offer
        kept = clock.timed("logical.apply", repair.apply_batch, batch, self.number)
        applied.extend(kept)
        for edit in kept:
            touched.update(_neighbourhood(edit.candidate, session))
        offer["setup_edits"] = len(kept)
        return offer
