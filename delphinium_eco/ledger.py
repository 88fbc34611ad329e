import copy
import math
from dataclasses import dataclass

import numpy as np

BAR1_KINDS = ("hold", "slew", "cap", "fanout", "electrical")


def purpose_kind(candidate):
    """Kind of repair a candidate serves: setup, hold, slew, cap, fanout or electrical."""
    return (candidate.purpose or "setup").split(":", 1)[0]


def purpose_group(candidate):
    """Group token shared by the members of one split fix, or empty."""
    parts = (candidate.purpose or "").split(":")
    return parts[2] if len(parts) > 2 and parts[1] == "split" else ""


def is_bar1(candidate):
    return purpose_kind(candidate) in BAR1_KINDS


# area

@dataclass
class BillItem:
    object: str
    master: str
    area: float
    cells: int = 1
    point: str = ""


def bill_cells(misses, options):
    """Whole-cell bill of the hold, slew and capacitance inventory.

    misses is a list of (object, need, point): need maps corner to the delay
    (s) that the fix must add at that corner, margin included, and point is
    the shared insertion point found for it, or "" when none was found.
    options is a list of (master, area, delay) with delay per corner. Each
    object is priced at the smallest cell whose delay covers its need at
    every corner, or at a chain of the cell with the most delay when none
    does. Objects sharing a point are counted once, at the largest price.
    """
    if not options:
        raise ValueError("no delay cell or buffer to price the bill with")
    by_area = sorted(options, key=lambda option: (option[1], option[0]))
    items = []
    for name, need, point in misses:
        item = None
        for master, area, delay in by_area:
            if all(delay.get(corner, 0.0) >= value for corner, value in need.items()):
                item = BillItem(name, master, area, 1, point)
                break
        if item is None:
            master, area, delay = max(by_area, key=lambda option: min(
                option[2].get(corner, 0.0) / max(value, 1e-30) for corner, value in need.items()) if need else 0.0)
            chain = max(
                (math.ceil(value / delay[corner]) for corner, value in need.items() if delay.get(corner, 0.0) > 0.0),
                default=1)
            item = BillItem(name, master, area * chain, chain, point)
        items.append(item)

    shared = {}
    unique = []
    for item in items:
        if not item.point:
            unique.append(item)
        elif item.point not in shared or shared[item.point].area < item.area:
            shared[item.point] = item
    return unique + list(shared.values())


class AreaLedger:
    """Cell area budget of a run in um2.

    The hold, slew and capacitance bill and the drift reserve are set aside
    first. Setup spends only what remains. Bar-1 moves draw on the reserve,
    and once the budget is spent only moves that cost no area or free some
    pass.
    """

    def __init__(self, start_area_um2, budget_pct=3.0):
        if start_area_um2 <= 0:
            raise ValueError(f"start cell area must be positive, got {start_area_um2}")
        self.start_um2 = float(start_area_um2)
        self.budget_um2 = self.start_um2 * budget_pct / 100.0
        self.bill_um2 = 0.0
        self.drift_um2 = 0.0
        self.reserve_left_um2 = 0.0
        self.spent = {}
        self.bill = []

    def reserve(self, bill=(), drift_um2=0.0):
        """Set aside the bar-1 bill (BillItem list or areas in um2) and the drift reserve."""
        self.bill = list(bill)
        self.bill_um2 = sum(item.area if isinstance(item, BillItem) else float(item) for item in self.bill)
        self.drift_um2 = float(drift_um2)
        self.reserve_left_um2 = self.bill_um2 + self.drift_um2
        return self.reserved_um2

    @property
    def reserved_um2(self):
        return self.bill_um2 + self.drift_um2

    @property
    def spent_um2(self):
        return sum(self.spent.values())

    @property
    def over_budget_um2(self):
        """How far the reserve alone exceeds the budget (0 when it fits)."""
        return max(self.reserved_um2 - self.budget_um2, 0.0)

    def available(self, kind="setup"):
        if kind in BAR1_KINDS:
            return self.budget_um2 - self.spent_um2
        return self.budget_um2 - self.spent_um2 - self.reserve_left_um2

    @property
    def exhausted(self):
        return self.available("setup") <= 0.0

    def allows(self, candidate):
        if candidate.area_delta <= 0.0:
            return True
        return candidate.area_delta <= self.available(purpose_kind(candidate)) + 1e-9

    def charge(self, candidate):
        kind = purpose_kind(candidate)
        self.spent[candidate.move] = self.spent.get(candidate.move, 0.0) + candidate.area_delta
        if kind in BAR1_KINDS and candidate.area_delta > 0.0:
            self.reserve_left_um2 = max(self.reserve_left_um2 - candidate.area_delta, 0.0)

    def refund(self, candidate):
        """Give back the area of an undone candidate."""
        kind = purpose_kind(candidate)
        self.spent[candidate.move] = self.spent.get(candidate.move, 0.0) - candidate.area_delta
        if kind in BAR1_KINDS and candidate.area_delta > 0.0:
            self.reserve_left_um2 = min(self.reserve_left_um2 + candidate.area_delta, self.reserved_um2)

    def cap(self, batch):
        """Candidates of batch, in order, that fit the area left; the rest are dropped."""
        trial = copy.copy(self)
        trial.spent = dict(self.spent)
        kept = []
        for candidate in batch:
            if trial.allows(candidate):
                trial.charge(candidate)
                kept.append(candidate)
        return kept

    def summary(self):
        return {
            "start_um2": self.start_um2,
            "budget_um2": self.budget_um2,
            "reserved_um2": self.reserved_um2,
            "spent_um2": dict(self.spent),
        }


# timing room

def _csr(count, source, target):
    order = np.argsort(source, kind="stable")
    indptr = np.searchsorted(source[order], np.arange(count + 1))
    return indptr, target[order]


def _expand(indptr, indices, frontier):
    starts = indptr[frontier]
    lengths = indptr[frontier + 1] - starts
    total = int(lengths.sum())
    if total == 0:
        return np.zeros(0, dtype=np.int64)
    offsets = np.repeat(starts - np.cumsum(lengths) + lengths, lengths)
    return indices[offsets + np.arange(total)]


def _reach(indptr, indices, start, count):
    seen = np.zeros(count, dtype=bool)
    seen[start] = True
    frontier = np.array([start], dtype=np.int64)
    while frontier.size:
        following = _expand(indptr, indices, frontier)
        following = np.unique(following[~seen[following]])
        seen[following] = True
        frontier = following
    return seen


@dataclass
class Refusal:
    reason: str
    scene: str = ""
    pin: str = ""
    value: float = 0.0
    limit: float = 0.0

    def __str__(self):
        return f"{self.reason} {self.scene} {self.pin} {self.value * 1e12:.2f} ps against {self.limit * 1e12:.2f} ps"


class Floors:
    """Each scene's starting worst slack, which no path may come within floor_margin of."""

    def __init__(self, start_wns, floor_margin):
        self.start = {scene: float(value) for scene, value in start_wns.items()}
        self.margin = float(floor_margin)
        self.lost = {scene: 0.0 for scene in self.start}

    def limit(self, scene):
        value = self.start.get(scene)
        if value is None or not math.isfinite(value):
            return -math.inf
        return value + self.margin

    def allows(self, scene, before, after):
        """A loss is refused once it brings the path within the margin of the floor."""
        return after >= before or after >= self.limit(scene)

    def book(self, scene, before, after):
        if after < before:
            self.lost[scene] = self.lost.get(scene, 0.0) + (before - after)


class RoomLedger:
    """Running per-scene setup and hold room of the pins of a TimingGraph.

    Room is a lower bound on pin slack. Charging a loss d at pin P lowers
    every pin X in P's fan-in and fan-out cones to min(room X, max(room X,
    room P) - d), because a path through both has at least the larger of the
    two slacks. Two candidates of a batch therefore cannot spend the same
    room, while pins whose worst path misses P keep theirs.
    """

    def __init__(self, graph, setup_margin=0.0, hold_margin=0.0, floors=None, errors=None):
        self.graph = graph
        self.count = len(graph.pins)
        self.scenes = [scene.name for scene in graph.scenes]
        self.corner = {scene.name: scene.corner for scene in graph.scenes}
        self.setup = np.array(graph.setup_slack, dtype=float).reshape(self.count, -1).copy()
        self.hold = np.array(graph.hold_slack, dtype=float).reshape(self.count, -1).copy()
        self.setup_margin = setup_margin
        self.hold_margin = hold_margin
        self.floors = floors
        self.errors = errors
        arc_from = np.asarray(graph.arc_from, dtype=np.int64)
        arc_to = np.asarray(graph.arc_to, dtype=np.int64)
        self._forward = _csr(self.count, arc_from, arc_to)
        self._backward = _csr(self.count, arc_to, arc_from)
        self._cones = {}
        self.charged = []

    def index(self, pin):
        return self.graph.pin_index.get(pin)

    def cone(self, pin_index):
        if pin_index not in self._cones:
            if len(self._cones) > 2000:
                self._cones.clear()
            forward = _reach(*self._forward, pin_index, self.count)
            backward = _reach(*self._backward, pin_index, self.count)
            self._cones[pin_index] = np.flatnonzero(forward | backward)
        return self._cones[pin_index]

    def setup_room(self, pin, scene):
        index = self.index(pin)
        if index is None:
            return math.inf
        return float(self.setup[index, self.scenes.index(scene)])

    def hold_room(self, pin, scene):
        index = self.index(pin)
        if index is None:
            return math.inf
        return float(self.hold[index, self.scenes.index(scene)])

    def widening(self, candidate, scene):
        if self.errors is None:
            return 0.0
        return self.errors.widening(candidate.move, self.corner.get(scene, ""))

    def check(self, candidate):
        """None when the candidate fits the room left, otherwise the Refusal."""
        bar1 = is_bar1(candidate)
        for scene, changes in candidate.setup_delta.items():
            if scene not in self.scenes:
                continue
            column = self.scenes.index(scene)
            widening = self.widening(candidate, scene)
            for pin, delta in changes.items():
                if delta >= 0.0:
                    continue
                index = self.index(pin)
                if index is None:
                    continue
                before = self.setup[index, column]
                if not math.isfinite(before):
                    continue
                after = before + delta - widening
                if bar1 and after < self.setup_margin:
                    return Refusal("setup_room", scene, pin, after, self.setup_margin)
                if not bar1 and after < 0.0 <= before:
                    return Refusal("new_setup_violation", scene, pin, after, 0.0)
                if self.floors is not None and not self.floors.allows(scene, before, after):
                    return Refusal("floor", scene, pin, after, self.floors.limit(scene))

        for scene, changes in candidate.hold_delta.items():
            if scene not in self.scenes:
                continue
            column = self.scenes.index(scene)
            widening = self.widening(candidate, scene)
            for pin, delta in changes.items():
                if delta >= 0.0:
                    continue
                index = self.index(pin)
                if index is None:
                    continue
                before = self.hold[index, column]
                if not math.isfinite(before):
                    continue
                after = before + delta - widening
                if after < self.hold_margin:
                    return Refusal("hold_room", scene, pin, after, self.hold_margin)
        return None

    def charge(self, candidate):
        """Book a candidate's predicted losses against the room of their cones.

        Every loss of one candidate is taken from the room as it stood before
        the candidate. Its pins often lie on one path (a cell's input and
        output, a driver and its moved loads), and charging them in turn
        would count the same delay once per pin.
        """
        for attribute, table in (("setup_delta", self.setup), ("hold_delta", self.hold)):
            for scene, changes in getattr(candidate, attribute).items():
                if scene not in self.scenes:
                    continue
                column = self.scenes.index(scene)
                before = table[:, column].copy()
                after = before.copy()
                worst = None
                for pin, delta in changes.items():
                    index = self.index(pin)
                    if index is None or delta >= 0.0 or not math.isfinite(before[index]):
                        continue
                    cone = self.cone(index)
                    after[cone] = np.minimum(after[cone], np.maximum(before[cone], before[index]) + delta)
                    if worst is None or delta < worst[1]:
                        worst = (before[index], delta)
                table[:, column] = after
                if worst is not None and self.floors is not None and attribute == "setup_delta":
                    self.floors.book(scene, worst[0], worst[0] + worst[1])
        self.charged.append(candidate)

    def fork(self):
        """A copy whose charges leave this ledger untouched, for trying a group of candidates."""
        other = copy.copy(self)
        other.setup = self.setup.copy()
        other.hold = self.hold.copy()
        other.charged = list(self.charged)
        if self.floors is not None:
            other.floors = copy.copy(self.floors)
            other.floors.lost = dict(self.floors.lost)
        return other


# estimate errors

class EstimateErrors:
    """Shortfall of predictions against timing, per move kind and corner.

    A record compares the room that the batch charged at a pin (its own and
    its neighbours' predicted losses) with the slack the timer then reports,
    so only what the estimate missed is booked. The widening used for the
    next batch is a high quantile of those shortfalls.
    """

    def __init__(self, quantile=0.9, window=500):
        self.quantile = quantile
        self.window = window
        self.samples = {}

    def record(self, move, corner, predicted, actual):
        predicted = np.atleast_1d(np.asarray(predicted, dtype=float))
        actual = np.atleast_1d(np.asarray(actual, dtype=float))
        valid = np.isfinite(predicted) & np.isfinite(actual)
        shortfall = np.maximum(predicted[valid] - actual[valid], 0.0)
        samples = self.samples.setdefault((move, corner), [])
        samples.extend(shortfall.tolist())
        del samples[:-self.window]

    def widening(self, move, corner):
        samples = self.samples.get((move, corner))
        if not samples:
            return 0.0
        return float(np.quantile(np.asarray(samples), self.quantile))

    def summary(self):
        return {f"{move}/{corner}": {"count": len(values), "widening_ps": self.widening(move, corner) * 1e12}
                for (move, corner), values in sorted(self.samples.items())}
