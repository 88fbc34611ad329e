from dataclasses import dataclass, field

import numpy as np

DEFAULT_TAU = 10e-12


class GraphError(ValueError):
    pass


def levelize(count, arc_from, arc_to):
    """Topological level of every pin: 0 at sources, one more than the deepest fan-in."""
    arc_from = np.asarray(arc_from, dtype=np.int64)
    arc_to = np.asarray(arc_to, dtype=np.int64)
    level = np.zeros(count, dtype=np.int64)
    pending = np.bincount(arc_to, minlength=count)
    order = np.argsort(arc_from, kind="stable")
    starts = np.searchsorted(arc_from[order], np.arange(count + 1))
    frontier = np.flatnonzero(pending == 0)
    done = 0

    while frontier.size:
        done += frontier.size
        spans = [order[starts[pin]:starts[pin + 1]] for pin in frontier]
        arcs = np.concatenate(spans) if spans else np.zeros(0, dtype=np.int64)
        if arcs.size == 0:
            break
        targets = arc_to[arcs]
        np.maximum.at(level, targets, level[arc_from[arcs]] + 1)
        np.subtract.at(pending, targets, 1)
        touched = np.unique(targets)
        frontier = touched[pending[touched] == 0]

    if done < count:
        stuck = np.flatnonzero(pending > 0)
        raise GraphError(f"timing graph has a loop through {stuck.size} pins (first pin index {int(stuck[0])})")
    return level


def fanin_shares(arc_from, arc_to, count, slack, tau=DEFAULT_TAU):
    """Share of each arc in the criticality of its sink pin.

    The fan-in arc whose source pin has the worst slack gets weight 1, the
    others exp(-gap / tau), normalized over the fan-in of each sink. A source
    pin that the scene does not time (infinite slack) gets no share.
    """
    source_slack = slack[arc_from]
    finite = np.isfinite(source_slack)
    best = np.full(count, np.inf)
    np.minimum.at(best, arc_to[finite], source_slack[finite])
    weight = np.zeros(arc_from.size)
    usable = finite & np.isfinite(best[arc_to])
    gap = source_slack[usable] - best[arc_to][usable]
    weight[usable] = np.exp(-gap / tau)
    total = np.zeros(count)
    np.add.at(total, arc_to, weight)
    share = np.zeros(arc_from.size)
    positive = total[arc_to] > 0
    share[positive] = weight[positive] / total[arc_to][positive]
    return share


class Sweep:
    """Backward propagation of endpoint seeds through a levelized graph."""

    def __init__(self, graph):
        self.count = len(graph.pins)
        self.arc_from = np.asarray(graph.arc_from, dtype=np.int64)
        self.arc_to = np.asarray(graph.arc_to, dtype=np.int64)
        self.level = levelize(self.count, self.arc_from, self.arc_to)
        sink_level = self.level[self.arc_to]
        self.order = np.argsort(-sink_level, kind="stable")
        sorted_levels = sink_level[self.order]
        cuts = np.flatnonzero(np.diff(sorted_levels)) + 1
        self.groups = np.split(self.order, cuts) if self.order.size else []

    def run(self, seed, share):
        """Arc flow and pin flow when seed[pin] is spread back along share."""
        node = np.array(seed, dtype=float)
        flow = np.zeros(self.arc_from.size)
        for group in self.groups:
            part = node[self.arc_to[group]] * share[group]
            flow[group] = part
            np.add.at(node, self.arc_from[group], part)
        return flow, node


@dataclass
class Worth:
    """Arc worth summed over slow-corner scenes of every mode.

    arc and pin are in seconds of negative slack; count holds the same sweep
    seeded with 1 per failing endpoint, so count[a] is the share-weighted
    number of failing endpoints through arc a.
    """

    arc: np.ndarray
    pin: np.ndarray
    count: np.ndarray
    scenes: list = field(default_factory=list)
    per_scene: dict = field(default_factory=dict)
    per_scene_count: dict = field(default_factory=dict)
    pin_count: dict = field(default_factory=dict)
    level: np.ndarray = None

    def tns_gain(self, arc, improvement):
        """Predicted total negative slack gained when arc gets faster.

        improvement maps scene name to the speed-up in seconds. The gain in a
        scene is bounded by the failing endpoints' share through the arc times
        the speed-up, and by the negative slack that passes through it.
        """
        gain = 0.0
        for scene, value in improvement.items():
            if scene not in self.per_scene or value <= 0.0:
                continue
            gain += min(self.per_scene_count[scene][arc] * value, self.per_scene[scene][arc])
        return gain


def endpoint_pins(graph):
    endpoints = np.asarray(graph.endpoints, dtype=np.int64)
    if endpoints.size:
        return endpoints
    has_fanout = np.zeros(len(graph.pins), dtype=bool)
    has_fanout[np.asarray(graph.arc_from, dtype=np.int64)] = True
    return np.flatnonzero(~has_fanout)


def arc_worth(graph, tau=DEFAULT_TAU, roles=("slow",), sweep=None):
    """Worth of every arc of a TimingGraph from failing setup endpoints.

    Slacks are the pin slacks that OpenSTA reports under the exceptions, so a
    multicycle or false path draws little or no share. Arrival times are never
    used.
    """
    sweep = sweep or Sweep(graph)
    count = len(graph.pins)
    slack_table = np.asarray(graph.setup_slack, dtype=float).reshape(count, -1)
    endpoints = endpoint_pins(graph)
    arcs = sweep.arc_from.size
    total = Worth(np.zeros(arcs), np.zeros(count), np.zeros(arcs), level=sweep.level)

    for column, scene in enumerate(graph.scenes):
        if scene.role not in roles:
            continue
        slack = slack_table[:, column]
        share = fanin_shares(sweep.arc_from, sweep.arc_to, count, slack, tau)

        seed = np.zeros(count)
        failing = endpoints[np.isfinite(slack[endpoints]) & (slack[endpoints] < 0.0)]
        seed[failing] = -slack[failing]
        flow, node = sweep.run(seed, share)

        ones = np.zeros(count)
        ones[failing] = 1.0
        flow_count, node_count = sweep.run(ones, share)

        total.arc += flow
        total.pin += node
        total.count += flow_count
        total.scenes.append(scene.name)
        total.per_scene[scene.name] = flow
        total.per_scene_count[scene.name] = flow_count
        total.pin_count[scene.name] = node_count
    return total


def hold_sharing(graph, tau=DEFAULT_TAU, margin=0.0, sweep=None):
    """Share-weighted count of failing hold endpoints through each pin, over every scene.

    The same sweep as arc_worth on hold slacks. A pin on the early paths of
    many failing endpoints scores high, which is where one delay cell helps
    most.
    """
    sweep = sweep or Sweep(graph)
    count = len(graph.pins)
    slack_table = np.asarray(graph.hold_slack, dtype=float).reshape(count, -1)
    endpoints = endpoint_pins(graph)
    shared = np.zeros(count)
    for column in range(slack_table.shape[1]):
        slack = slack_table[:, column]
        share = fanin_shares(sweep.arc_from, sweep.arc_to, count, slack, tau)
        seed = np.zeros(count)
        failing = endpoints[np.isfinite(slack[endpoints]) & (slack[endpoints] < margin)]
        seed[failing] = 1.0
        _, node = sweep.run(seed, share)
        shared = np.maximum(shared, node)
    return shared
