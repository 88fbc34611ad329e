import math

from .ledger import Refusal
from .liberty import LibertyError

# a downsized cell keeps this many setup margins of slack after its predicted loss
RECOVER_MARGINS = 3.0

# cells predicted for each candidate wanted, because some are refused
TRIES = 4

OWN_PREFIX = "eco_"

# the pins of one path read one slack, give or take rounding, so slacks are compared to 0.01 ps
PATH_RESOLUTION_S = 1e-14


def path_key(slack):
    """Worst slack of a cell rounded, so that cells whose worst path is one path share a key."""
    return round(slack / PATH_RESOLUTION_S) if math.isfinite(slack) else None


def protection(view, predictor, instance):
    """"cell" where nothing may change, "net" where only a Vt swap may, "" where anything may.

    The same rule as the setup search's, so a cell with a protected pin or a
    held net keeps its master, because a resize moves its pins.
    """
    if view.is_protected(instance):
        return "cell"
    cell = predictor.cell(predictor.master(instance), predictor.corners[0])
    level = ""
    for name in cell.pins:
        pin = f"{instance}/{name}"
        if view.is_protected(pin):
            return "cell"
        net = view.net_of(pin)
        if net and view.is_protected(net):
            level = "net"
    return level


class Recovery:
    """Downsizing of cells far from every critical path, to free area for setup.

    cells maps instance to (master, worst setup slack, worst hold slack) over
    every pin and scene, as Session.cell_slacks gives it. A cell qualifies
    when it is not protected, not sequential, not made or sped up by this
    run, keeps the hold margin on every pin, and keeps limit_s of setup slack
    after the predicted loss of the downsize, widened by the estimate error
    of resizes. limit_s is RECOVER_MARGINS setup margins unless given. A
    cell below the hold margin is left alone, because the hold pass puts its
    delay cells on such paths and needs their setup room.

    Cells far from the violations are mostly outside the room ledger's
    graph, so the downsizes of one call are charged here against the worst
    path of each cell they slow, taken to be one path wherever two cells
    read the same worst slack. A run of downsizes along one path then cannot
    spend its slack twice.
    """

    def __init__(self, cells, predictor, scenes, policy, room=None, limit_s=None, keep=()):
        self.cells = cells
        self.predictor = predictor
        self.view = predictor.view
        self.scenes = list(scenes)
        self.policy = policy
        self.room = room
        self.limit_s = RECOVER_MARGINS * policy.setup_margin if limit_s is None else limit_s
        self.keep = set(keep)
        self.library = predictor.library(predictor.corners[0])
        self.refused = []
        self.spent = {}
        self._smaller = {}

    def available(self, master):
        if not self.policy.usable(master):
            return False
        return all(master in library for library in self.predictor.libraries.values())

    def smaller(self, master):
        """Usable masters of the same footprint and Vt as master, smaller in area, smallest first."""
        if master not in self._smaller:
            names = []
            if master in self.library and not self.policy.is_pure_delay(master):
                area = self.library.cell(master).area
                # Liberty's area and the layout's width disagree on some cells (XNOR2x1 is smaller
                # than XNOR2x2 in one and wider in the other), and a wider cell has to move
                width = self.predictor.width(master)
                names = [name for name in self.library.footprint_group(master)
                         if self.library.cell(name).area < area and self.policy.same_vt(master, name)
                         and self.available(name) and not self.policy.is_pure_delay(name)
                         and self.predictor.width(name) <= width]
            self._smaller[master] = names
        return self._smaller[master]

    def eligible(self):
        """(area bound, instance, master) of cells worth predicting, most area first."""
        chosen = []
        for instance, (master, setup, hold) in self.cells.items():
            if instance.startswith(OWN_PREFIX) or instance in self.keep:
                continue
            if setup < self.limit_s or hold < self.policy.hold_margin:
                continue
            names = self.smaller(master)
            if not names:
                continue
            bound = self.library.cell(master).area - self.library.cell(names[0]).area
            chosen.append((bound, instance, master))
        chosen.sort(key=lambda item: (-item[0], item[1]))
        return chosen

    def owner_slacks(self, pin):
        """Worst setup and hold slack of the cell that owns pin, or None for a register, macro or port."""
        instance = self.view.instance_of(pin)
        row = self.cells.get(instance) if instance else None
        return None if row is None else row[1:]

    def refusal(self, candidate, problems):
        # a pin of a register, a macro or a port has no row, and its room is left to the room
        # ledger and to the timer check after the batch
        if problems:
            kind, corner, _, pin, value, limit = problems[0]
            return Refusal(f"electrical_{kind}", corner, pin, value, limit)
        for scene, changes in candidate.setup_delta.items():
            widening = self.widening(candidate, scene)
            for pin, delta in changes.items():
                slacks = self.owner_slacks(pin)
                if delta >= 0.0 or slacks is None:
                    continue
                after = slacks[0] - self.spent.get(path_key(slacks[0]), 0.0) + delta - widening
                if after < self.limit_s:
                    return Refusal("setup_room", scene, pin, after, self.limit_s)
        for scene, changes in candidate.hold_delta.items():
            widening = self.widening(candidate, scene)
            for pin, delta in changes.items():
                slacks = self.owner_slacks(pin)
                if delta >= 0.0 or slacks is None:
                    continue
                after = slacks[1] + delta - widening
                if after < self.policy.hold_margin:
                    return Refusal("hold_room", scene, pin, after, self.policy.hold_margin)
        if self.room is not None:
            return self.room.check(candidate)
        return None

    def widening(self, candidate, scene):
        return self.room.widening(candidate, scene) if self.room is not None else 0.0

    def charge(self, candidate):
        """Book the setup loss of an accepted downsize against the worst path of every cell it slows."""
        losses = {}
        for changes in candidate.setup_delta.values():
            for pin, delta in changes.items():
                slacks = self.owner_slacks(pin)
                if delta < 0.0 and slacks is not None:
                    key = path_key(slacks[0])
                    losses[key] = max(losses.get(key, 0.0), -delta)
        for key, loss in losses.items():
            self.spent[key] = self.spent.get(key, 0.0) + loss

    def propose(self, instance, master):
        """The smallest smaller master that passes every check, as a candidate, or None."""
        if self.predictor.master(instance) != master:
            self.refused.append((None, f"{instance}: the table names {master}, the design another master"))
            return None
        if protection(self.view, self.predictor, instance):
            self.refused.append((None, f"{instance}: protected"))
            return None
        if self.view.is_sequential(instance) or self.library.cell(master).sequential:
            return None
        for name in self.smaller(master):
            candidate, problems = self.predictor.master_change(
                instance, name, self.scenes, purpose="recover", move="resize")
            refusal = self.refusal(candidate, problems)
            if refusal is None:
                candidate.worth = -candidate.area_delta
                return candidate
            self.refused.append((candidate, str(refusal)))
        return None

    def prefetch(self, instances):
        """Ask ahead, in one call per corner where the view can, the slews and wire capacitances of the downsizes."""
        view = self.view
        batches = getattr(view, "batches", None)
        if not callable(batches) or not batches():
            return
        pins = set()
        nets = set()
        for instance in instances:
            try:
                cell = self.predictor.instance_cell(instance, self.predictor.corners[0])
                for name in cell.inputs:
                    pins.add(f"{instance}/{name}")
                    net = view.net_of(f"{instance}/{name}")
                    if net:
                        nets.add(net)
                for name in cell.outputs:
                    net = view.net_of(f"{instance}/{name}")
                    if not net:
                        continue
                    nets.add(net)
                    for load in view.loads_of(net):
                        pins.add(load)
                        owner = view.instance_of(load)
                        if owner:
                            load_cell = self.predictor.instance_cell(owner, self.predictor.corners[0])
                            nets.update(view.net_of(f"{owner}/{port}") for port in load_cell.outputs)
            except (LibertyError, KeyError):
                continue
        nets.discard("")
        view.prefetch(sorted(pins), sorted(nets), self.predictor.corners)

    def candidates(self, count=None):
        chosen = self.eligible()
        if count is not None:
            chosen = chosen[: max(count, 0) * TRIES]
        self.prefetch([instance for _, instance, _ in chosen])
        found = []
        for _, instance, master in chosen:
            if count is not None and len(found) >= count:
                break
            try:
                candidate = self.propose(instance, master)
            except (LibertyError, KeyError, NotImplementedError) as error:
                self.refused.append((None, f"{instance}: {error}"))
                continue
            if candidate is not None:
                self.charge(candidate)
                found.append(candidate)
        found.sort(key=lambda candidate: (candidate.area_delta, candidate.instance))
        return found


def recovery_candidates(cells, predictor, scenes, policy, room=None, limit_s=None, keep=(), count=None):
    """Downsizes ranked by area freed, at most count of them (see Recovery)."""
    return Recovery(cells, predictor, scenes, policy, room, limit_s, keep).candidates(count)
