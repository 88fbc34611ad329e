import math

import numpy as np

from .joint import PAIR_ARCS, pair_candidates
from .liberty import LibertyError
from .model import CELL_ARC


# a register keeps its flavour where a clock pin on its clock net reaches this share of the worst clock slew
CLOCK_SLEW_SHARE = 0.85


def rank_key(candidate):
    """Zero-area and area-freeing moves first by gain, then gain per um2."""
    if candidate.area_delta <= 0.0:
        return (0, -candidate.worth)
    return (1, -candidate.worth / candidate.area_delta)


class SetupSearch:
    """Setup candidates on the arcs that carry the most failing slack.

    graph is a model.TimingGraph, worth the worth.Worth of that graph,
    predictor an estimate.Predictor over every corner. room (a
    ledger.RoomLedger) refuses what would break hold or a floor, and
    slack_of(pin, scene), when given, supplies the setup slack of load pins
    that the graph leaves out, so that their loads can be buffered.
    """

    def __init__(self, graph, worth, predictor, room=None, slack_of=None):
        self.graph = graph
        self.worth = worth
        self.predictor = predictor
        self.view = predictor.view
        self.policy = predictor.policy
        self.room = room
        self.slack_of = slack_of
        self.slow = [scene for scene in graph.scenes if scene.role == "slow"]
        self.refused = []
        self.setup = np.asarray(graph.setup_slack, dtype=float).reshape(len(graph.pins), -1)
        self._chosen = {}
        self._registers = {}
        self._clock_nets = {}

    # helpers

    def protected(self, instance):
        """"cell" where nothing may change, "net" where only a Vt swap may, "" where anything may.

        A Vt swap keeps the footprint and the pins where they are, so the wires of a held net
        on the cell stay as they are.
        """
        view = self.view
        if view.is_protected(instance):
            return "cell"
        master = self.predictor.master(instance)
        cell = self.predictor.cell(master, self.predictor.corners[0])
        level = ""
        for name in cell.pins:
            pin = f"{instance}/{name}"
            if view.is_protected(pin):
                return "cell"
            net = view.net_of(pin)
            if net and view.is_protected(net):
                level = "net"
        return level

    def available(self, master):
        if not self.policy.usable(master):
            return False
        return all(master in library for library in self.predictor.libraries.values())

    def worst_slack(self, pin):
        index = self.graph.pin_index.get(pin)
        columns = [self.graph.scenes.index(scene) for scene in self.slow]
        if index is not None:
            return float(np.min(self.setup[index, columns])) if columns else math.inf
        if self.slack_of is None:
            return None
        values = [self.slack_of(pin, scene.name) for scene in self.slow]
        return min(values) if values else math.inf

    def gain(self, candidate, arc, anchor):
        improvement = {scene.name: candidate.setup_delta.get(scene.name, {}).get(anchor, 0.0) for scene in self.slow}
        gain = self.worth.tns_gain(arc, improvement)
        for scene in self.slow:
            counts = self.worth.pin_count.get(scene.name)
            if counts is None:
                continue
            for pin, delta in candidate.setup_delta.get(scene.name, {}).items():
                index = self.graph.pin_index.get(pin)
                if delta < 0.0 and index is not None and pin != anchor:
                    gain += counts[index] * delta
        return gain

    def admit(self, candidate, problems, arc, anchor, found):
        if problems:
            self.refused.append((candidate, f"electrical {problems[0][0]} at {problems[0][1]}"))
            return
        candidate.worth = self.gain(candidate, arc, anchor)
        if candidate.worth <= 0.0:
            return
        if self.room is not None:
            refusal = self.room.check(candidate)
            if refusal is not None:
                self.refused.append((candidate, str(refusal)))
                return
        found.append(candidate)

    # moves

    def heavy_arcs(self):
        kinds = np.asarray(self.graph.arc_kind)
        order = np.argsort(-self.worth.arc, kind="stable")
        chosen = [arc for arc in order[: self.policy.heavy_arcs * 2]
                  if kinds[arc] == CELL_ARC and self.worth.arc[arc] > 0.0]
        return chosen[: self.policy.heavy_arcs]

    def candidates(self):
        self.predictor.forget()
        self.view.take_slews(self.graph)
        arcs = self.heavy_arcs()
        self.prefetch(arcs)
        found = []
        seen = set()
        for arc in arcs:
            source = self.graph.pins[self.graph.arc_from[arc]]
            sink = self.graph.pins[self.graph.arc_to[arc]]
            instance = self.view.instance_of(sink)
            if not instance or instance in seen:
                continue
            seen.add(instance)
            try:
                # a register keeps its master and is never cloned, but its load can still be split
                if self.view.is_sequential(instance):
                    if not self.view.is_protected(instance) and not self.view.is_protected(sink):
                        self.split_moves(instance, arc, sink, found, clone=False)
                    if self.register_swappable(instance):
                        self.master_moves(instance, self.predictor.port_name(source), arc, sink, found, resize=False)
                    continue
                level = self.protected(instance)
                if level == "cell":
                    continue
                related = self.predictor.port_name(source)
                if level == "net":
                    self.master_moves(instance, related, arc, sink, found, resize=False)
                    continue
                self.master_moves(instance, related, arc, sink, found)
                self.pin_swaps(instance, related, arc, sink, found)
                self.split_moves(instance, arc, sink, found)
            except (LibertyError, KeyError, NotImplementedError) as error:
                self.refused.append((None, f"{instance}: {error}"))
        self.capture_moves(found)
        found.sort(key=rank_key)
        return found

    # registers

    def register_swappable(self, instance):
        """True where a register may take another Vt flavour.

        Its clock pin may be the only protected pin, it must drive no cell
        that has a protected pin (a clock divider or a clock gate's enable),
        and no clock pin on its clock net may come within CLOCK_SLEW_SHARE of
        the worst clock-pin slew at the slow corner, because the new master's
        clock pin loads that net a little more.
        """
        if instance in self._registers:
            return self._registers[instance]
        view = self.view
        allowed = False
        if not view.is_protected(instance):
            cell = self.predictor.instance_cell(instance, self.predictor.corners[0])
            clock_nets = []
            allowed = True
            for name, port in cell.pins.items():
                pin = f"{instance}/{name}"
                try:
                    net = view.net_of(pin)
                except KeyError:
                    net = ""
                if view.is_protected(pin):
                    if name in cell.outputs or not port.is_clock:
                        allowed = False
                        break
                    if net:
                        clock_nets.append(net)
                    continue
                if net and view.is_protected(net):
                    allowed = False
                    break
                if name in cell.outputs and net and any(self.has_protected_pin(view.instance_of(load))
                                                        for load in view.loads_of(net)):
                    allowed = False
                    break
            allowed = allowed and all(self.clock_net_clear(net) for net in clock_nets)
        self._registers[instance] = allowed
        return allowed

    def has_protected_pin(self, instance):
        if not instance:
            return False
        if self.view.is_protected(instance):
            return True
        cell = self.predictor.instance_cell(instance, self.predictor.corners[0])
        return any(self.view.is_protected(f"{instance}/{name}") for name in cell.pins)

    def clock_net_clear(self, net):
        if net in self._clock_nets:
            return self._clock_nets[net]
        clear = True
        corner = self.slow[0].corner if self.slow else self.predictor.corners[0]
        try:
            worst = self.view.worst_clock_slew(corner)
        except AttributeError:
            worst = None
        if worst:
            clear = all(self.view.input_slew(load, corner) < CLOCK_SLEW_SHARE * worst
                        for load in self.view.loads_of(net))
        self._clock_nets[net] = clear
        return clear

    def capture_moves(self, found):
        """Faster flavours of the registers that capture failing endpoints, for their setup time."""
        columns = [self.graph.scenes.index(scene) for scene in self.slow]
        if not columns:
            return
        captured = set()
        for index in self.graph.endpoints:
            if not np.any(self.setup[index, columns] < 0.0):
                continue
            pin = self.graph.pins[index]
            instance = self.view.instance_of(pin)
            if not instance or instance in captured or not self.view.is_sequential(instance):
                continue
            captured.add(instance)
            try:
                if not self.register_swappable(instance):
                    continue
                master = self.predictor.master(instance)
                for flavour in self.policy.vt_flavours(master, faster=True):
                    if self.available(flavour):
                        candidate, problems = self.predictor.master_change(
                            instance, flavour, self.graph.scenes, purpose="setup", move="vt_swap")
                        self.admit_at_endpoint(candidate, problems, index, columns, found)
            except (LibertyError, KeyError, NotImplementedError) as error:
                self.refused.append((None, f"{instance}: {error}"))

    def admit_at_endpoint(self, candidate, problems, index, columns, found):
        if problems:
            self.refused.append((candidate, f"electrical {problems[0][0]} at {problems[0][1]}"))
            return
        pin = self.graph.pins[index]
        gain = 0.0
        for column, scene in zip(columns, self.slow):
            deltas = candidate.setup_delta.get(scene.name, {})
            slack = self.setup[index, column]
            if slack < 0.0 and deltas.get(pin, 0.0) > 0.0:
                gain += min(deltas[pin], -slack)
            counts = self.worth.pin_count.get(scene.name)
            if counts is None:
                continue
            for other, delta in deltas.items():
                position = self.graph.pin_index.get(other)
                if delta < 0.0 and position is not None and other != pin:
                    gain += counts[position] * delta
        candidate.worth = gain
        if gain <= 0.0:
            return
        if self.room is not None:
            refusal = self.room.check(candidate)
            if refusal is not None:
                self.refused.append((candidate, str(refusal)))
                return
        found.append(candidate)

    def prefetch(self, arcs):
        """Slews and wire capacitances that the moves at these arcs will ask, in one call per corner.

        A move estimates the cell itself, the drivers of its inputs and the
        loads on its outputs, so their pins and nets are asked ahead.
        """
        view = self.view
        if not view.batches():
            return
        pins = set()
        nets = set()
        seen = set()
        for arc in arcs:
            instance = view.instance_of(self.graph.pins[self.graph.arc_to[arc]])
            if not instance or instance in seen:
                continue
            seen.add(instance)
            inputs, outputs = self.pin_nets(instance)
            pins.update(pin for pin, _ in inputs)
            nets.update(net for _, net in inputs + outputs if net)
            for _, net in inputs:
                driver = view.driver_of(net) if net else ""
                owner = view.instance_of(driver) if driver else ""
                if owner:
                    pins.update(pin for pin, _ in self.pin_nets(owner)[0])
            for _, net in outputs:
                for load in view.loads_of(net) if net else ():
                    pins.add(load)
                    owner = view.instance_of(load)
                    if owner:
                        nets.update(net for _, net in self.pin_nets(owner)[1] if net)
        view.prefetch(sorted(pins), sorted(nets), self.predictor.corners)

    def pin_nets(self, instance):
        """(pin, net) of every input and every output of an instance, "" where a pin has no net."""
        try:
            cell = self.predictor.instance_cell(instance, self.predictor.corners[0])
        except (LibertyError, KeyError):
            return [], []

        def net_of(pin):
            try:
                return self.view.net_of(pin)
            except KeyError:
                return ""

        inputs = [(f"{instance}/{name}", net_of(f"{instance}/{name}")) for name in cell.inputs]
        outputs = [(f"{instance}/{name}", net_of(f"{instance}/{name}")) for name in cell.outputs]
        return inputs, outputs

    def master_moves(self, instance, related, arc, anchor, found, resize=True):
        master = self.predictor.master(instance)
        scenes = self.graph.scenes
        for flavour in self.policy.vt_flavours(master, faster=True):
            if self.available(flavour):
                candidate, problems = self.predictor.master_change(
                    instance, flavour, scenes, related=related, purpose="setup", move="vt_swap")
                self.admit(candidate, problems, arc, anchor, found)
        if not resize:
            return

        library = self.predictor.library(self.predictor.corners[0])
        area = library.cell(master).area
        larger = [name for name in library.footprint_group(master)
                  if name != master and library.cell(name).area > area
                  and self.policy.same_vt(master, name) and self.available(name)
                  and not self.policy.is_pure_delay(name)]
        for name in larger[:2]:
            candidate, problems = self.predictor.master_change(
                instance, name, scenes, related=related, purpose="setup", move="resize")
            self.admit(candidate, problems, arc, anchor, found)

    def pin_swaps(self, instance, related, arc, anchor, found):
        corner = self.predictor.corners[0]
        cell = self.predictor.instance_cell(instance, corner)
        output = self.predictor.port_name(anchor)
        for first, second in cell.symmetric_inputs():
            if related not in (first, second):
                continue
            other = second if related == first else first
            slow = cell.arc(related, output)
            fast = cell.arc(other, output)
            if slow is None or fast is None:
                continue
            slew = self.view.input_slew(f"{instance}/{related}", corner)
            load = self.predictor.pin_load(anchor, corner)
            if slow.delay(slew, load)[0] <= fast.delay(slew, load)[0]:
                continue
            for pin in (f"{instance}/{related}", f"{instance}/{other}"):
                net = self.view.net_of(pin)
                if net and self.view.is_protected(net):
                    return
            candidate, problems = self.predictor.pin_swap(instance, related, other, self.graph.scenes)
            self.admit(candidate, problems, arc, anchor, found)

    def split_moves(self, instance, arc, anchor, found, clone=True):
        net = self.view.net_of(anchor)
        if not net or self.view.is_protected(net):
            return
        loads = list(self.view.loads_of(net))
        if len(loads) < 2:
            return
        ranked = []
        for pin in loads:
            slack = self.worst_slack(pin)
            ranked.append((math.inf if slack is None else slack, pin))
        ranked.sort()
        critical = ranked[0][0]

        # clone: the critical half stays, the rest follows the copy
        if clone and len(loads) >= self.policy.clone_fanout:
            moved = [pin for _, pin in ranked[len(ranked) // 2:]]
            site = self.site_near(moved, self.predictor.master(instance))
            if site is not None:
                candidate, problems = self.predictor.clone(instance, moved, site, self.graph.scenes)
                self.admit(candidate, problems, arc, anchor, found)

        # buffer the loads with known room behind one buffer
        buffer = self.smallest_buffer()
        if buffer is None:
            return
        moved = [pin for slack, pin in ranked if math.isfinite(slack) and slack > critical
                 and slack > self.policy.setup_margin]
        if not moved or len(moved) == len(loads):
            return
        site = self.site_near(moved, buffer)
        if site is None:
            return
        candidate, problems = self.predictor.insert(net, moved, buffer, site, self.graph.scenes,
                                                    purpose="setup", anchor=anchor)
        for scene in self.slow:
            for pin in moved:
                delta = candidate.setup_delta.get(scene.name, {}).get(pin, 0.0)
                slack = self.worst_slack(pin)
                if slack is not None and slack + delta < self.policy.setup_margin:
                    return
        self.admit(candidate, problems, arc, anchor, found)

    def smallest_buffer(self):
        if "buffer" not in self._chosen:
            library = self.predictor.library(self.predictor.corners[0])
            options = [cell for name, cell in library.cells.items()
                       if self.policy.is_buffer(name) and cell.is_buffer and self.available(name)]
            self._chosen["buffer"] = min(
                options, key=lambda cell: (cell.area, self.policy.vt_rank(cell.name), cell.name)).name \
                if options else None
        return self._chosen["buffer"]

    def site_near(self, pins, master):
        points = [self.predictor.pin_location(pin) for pin in pins]
        points = [point for point in points if point is not None]
        if not points:
            return None
        x, y = np.mean(np.asarray(points, dtype=float), axis=0)
        site = self.view.free_site(float(x), float(y), self.predictor.width(master), self.policy.site_radius)
        return tuple(site) if site is not None else None


def setup_candidates(graph, worth, predictor, room=None, slack_of=None, pair_arcs=PAIR_ARCS, pair_counts=None):
    """Ranked setup candidates of a graph (see SetupSearch), joint sizings of two cells included."""
    search = SetupSearch(graph, worth, predictor, room, slack_of)
    found = search.candidates()
    if pair_arcs > 0:
        found = sorted(found + pair_candidates(search, found, pair_arcs, pair_counts), key=rank_key)
    return found
