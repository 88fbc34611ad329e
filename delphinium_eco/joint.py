import dataclasses

import numpy as np

from .estimate import Prediction
from .liberty import LibertyError
from .model import CELL_ARC, Candidate

PAIR_ARCS = 200
MASTERS = 2
# a pair is searched at an arc whose best single move at the sink gains less than this share of its worth
SINGLE_SHARE = 0.25
# a pair must beat the better of its singles by what this much delay at the anchor is worth
PAIR_MARGIN = 1e-12


def members_of(candidate):
    """The master changes that a candidate makes: both halves of a pair, else the candidate itself."""
    return tuple(candidate.members) if candidate.move == "pair" else (candidate,)


def room_refusal(room, candidate):
    """None when the candidate fits the room ledger, else the Refusal.

    The halves of a pair are tried on a fork of the ledger, the second
    against the room that the first leaves, so that two losses on one path
    add up.
    """
    if candidate.move != "pair":
        return room.check(candidate)
    trial = room.fork()
    for member in _as_pair(candidate):
        refusal = trial.check(member)
        if refusal is not None:
            return refusal
        trial.charge(member)
    return None


def room_charge(room, candidate):
    if candidate.move != "pair":
        room.charge(candidate)
        return
    for member in _as_pair(candidate):
        room.charge(member)


def _as_pair(candidate):
    # the halves are judged with the estimate error of pairs, not of single moves
    return [dataclasses.replace(member, move="pair") for member in candidate.members]


class Chain:
    """Estimate of new masters for a driver D and its load X, timed as the chain P -> D -> X.

    P stands for the drivers of D's inputs, which see D's new input
    capacitance. D is timed at their new output slew and at its new load,
    which holds X's new input capacitance, and X at D's new output slew. The
    other loads of D's net get D's change and the slew term at their own pins.
    """

    def __init__(self, predictor, driver, load, anchor, driver_related, load_related):
        self.predictor = predictor
        self.view = predictor.view
        self.driver = driver
        self.load = load
        self.anchor = anchor
        self.driver_related = driver_related
        self.load_related = load_related
        corner = predictor.corners[0]
        self.driver_output = predictor.instance_cell(driver, corner).outputs[0]
        self.net = self.view.net_of(f"{driver}/{self.driver_output}")
        self.load_output = predictor.port_name(anchor)
        self.anchor_net = self.view.net_of(anchor)

    def estimate(self, driver_master, load_master, scenes):
        """Prediction of both changes at once against the design as it stands."""
        predictor = self.predictor
        view = self.view
        prediction = Prediction(scenes)
        for corner in sorted({scene.corner for scene in scenes}):
            old_driver = predictor.instance_cell(self.driver, corner)
            new_driver = predictor.cell(driver_master, corner)
            old_load = predictor.instance_cell(self.load, corner)
            new_load = predictor.cell(load_master, corner)

            # drivers of D's inputs
            driver_caps = {name: new_driver.pin_cap(name) - old_driver.pin_cap(name) for name in old_driver.inputs}
            upstream = predictor._input_side(prediction, corner, self.driver, old_driver, driver_caps)
            upstream_slew = {name: self._slew_change(f"{self.driver}/{name}", corner, driver_caps[name])
                             for name in old_driver.inputs}

            # X's own inputs; those on D's net load D itself
            on_net = [name for name in old_load.inputs if view.net_of(f"{self.load}/{name}") == self.net]
            load_caps = {name: new_load.pin_cap(name) - old_load.pin_cap(name) for name in old_load.inputs}
            side_caps = {name: (0.0 if name in on_net else change) for name, change in load_caps.items()}
            side = predictor._input_side(prediction, corner, self.load, old_load, side_caps)
            side_slew = {name: self._slew_change(f"{self.load}/{name}", corner, side_caps[name])
                         for name in old_load.inputs}

            # D at its new input slews and new load
            driver_load = predictor.net_load(self.net, corner)
            new_driver_load = max(driver_load + sum(load_caps[name] for name in on_net), 0.0)
            slews = predictor.input_slews(self.driver, corner, old_driver)
            through_driver = {}
            for arc in old_driver.arcs_to(self.driver_output):
                name = arc.related_pin
                new_arc = new_driver.arc(name, self.driver_output)
                if new_arc is None:
                    raise LibertyError(f"{driver_master} has no arc {name}->{self.driver_output}")
                slew_late, slew_early = upstream_slew.get(name, (0.0, 0.0))
                drive_late, drive_early = upstream.get(name, (0.0, 0.0))
                slew = slews.get(name, 0.0)
                old_late, old_slew = arc.delay(slew, driver_load)
                new_late, new_slew = new_arc.delay(max(slew + slew_late, 0.0), new_driver_load)
                old_early, old_slew_early = arc.delay(slew, driver_load, early=True)
                new_early, new_slew_early = new_arc.delay(max(slew + slew_early, 0.0), new_driver_load, early=True)
                through_driver[name] = (drive_late + new_late - old_late, drive_early + new_early - old_early,
                                        new_slew - old_slew, new_slew_early - old_slew_early)
                if name == self.driver_related:
                    predictor.limits_ok(prediction, corner, new_driver, self.driver_output, new_driver_load,
                                        new_slew, view.loads_of(self.net))
            if self.driver_related not in through_driver:
                raise LibertyError(f"{old_driver.name} has no arc {self.driver_related}->{self.driver_output}")
            chain_late, chain_early, chain_slew, chain_slew_early = through_driver[self.driver_related]

            # the other loads of D's net
            worst_late = max(values[0] for values in through_driver.values())
            worst_early = min(values[1] for values in through_driver.values())
            for pin in view.loads_of(self.net):
                if view.instance_of(pin) == self.load:
                    continue
                late = worst_late + predictor.slew_change(pin, corner, chain_slew)
                early = worst_early + predictor.slew_change(pin, corner, chain_slew_early, early=True)
                prediction.add(corner, pin, late, early)

            # X at D's new slew
            load = predictor.net_load(self.anchor_net, corner)
            slews = predictor.input_slews(self.load, corner, old_load)
            anchor_late = anchor_early = None
            for arc in old_load.arcs_to(self.load_output):
                name = arc.related_pin
                new_arc = new_load.arc(name, self.load_output)
                if new_arc is None:
                    raise LibertyError(f"{load_master} has no arc {name}->{self.load_output}")
                if name in on_net:
                    drive_late, drive_early, slew_late, slew_early = (chain_late, chain_early, chain_slew,
                                                                      chain_slew_early)
                else:
                    drive_late, drive_early = side.get(name, (0.0, 0.0))
                    slew_late, slew_early = side_slew.get(name, (0.0, 0.0))
                slew = slews.get(name, 0.0)
                old_late, old_slew = arc.delay(slew, load)
                new_late, new_slew = new_arc.delay(max(slew + slew_late, 0.0), load)
                old_early, old_slew_early = arc.delay(slew, load, early=True)
                new_early, new_slew_early = new_arc.delay(max(slew + slew_early, 0.0), load, early=True)
                fan_late, fan_early = predictor._fanout_side(corner, self.anchor_net, new_slew - old_slew,
                                                             new_slew_early - old_slew_early)
                late = drive_late + new_late - old_late + fan_late
                early = drive_early + new_early - old_early + fan_early
                prediction.add(corner, f"{self.load}/{name}", late, early)
                if name == self.load_related:
                    anchor_late, anchor_early = late, early
                    predictor.limits_ok(prediction, corner, new_load, self.load_output, load, new_slew,
                                        view.loads_of(self.anchor_net))
            if anchor_late is None:
                raise LibertyError(f"{old_load.name} has no arc {self.load_related}->{self.load_output}")
            prediction.add(corner, self.anchor, anchor_late, anchor_early)
            prediction.delay[corner] = anchor_late

            # paths through D's pins run on through X
            downstream_late = anchor_late - chain_late
            downstream_early = anchor_early - chain_early
            prediction.add(corner, f"{self.driver}/{self.driver_output}", anchor_late, anchor_early)
            for name, values in through_driver.items():
                prediction.add(corner, f"{self.driver}/{name}", values[0] + downstream_late,
                               values[1] + downstream_early)
        return prediction

    def _slew_change(self, pin, corner, change):
        net = self.view.net_of(pin)
        if not net or change == 0.0:
            return 0.0, 0.0
        late = self.predictor.driver_change(net, corner, change, early=False)[1]
        early = self.predictor.driver_change(net, corner, change, early=True)[1]
        return late, early

    def nets(self, instance):
        corner = self.predictor.corners[0]
        cell = self.predictor.instance_cell(instance, corner)
        found = set()
        for name in cell.inputs + cell.outputs:
            net = self.view.net_of(f"{instance}/{name}")
            if net:
                found.add(net)
        return found


def _difference(first, second):
    """Per scene and pin, first minus second, where either names the pin."""
    result = {}
    for scene in set(first) | set(second):
        one = first.get(scene, {})
        two = second.get(scene, {})
        values = {pin: one.get(pin, 0.0) - two.get(pin, 0.0) for pin in set(one) | set(two)}
        result[scene] = {pin: value for pin, value in values.items() if value != 0.0}
    return result


class PairSearch:
    """Joint sizing of the driver and the load of a heavy arc where single moves at the load fall short.

    search is the setup.SetupSearch whose candidates are already found.
    """

    def __init__(self, search, arcs=PAIR_ARCS, share=SINGLE_SHARE, margin=PAIR_MARGIN):
        self.search = search
        self.predictor = search.predictor
        self.view = search.view
        self.graph = search.graph
        self.worth = search.worth
        self.limit = arcs
        self.share = share
        self.margin = margin
        # arcs searched, pairs estimated, and pairs turned away by limits, margin and room
        self.counts = {"arcs": 0, "pairs": 0, "electrical": 0, "margin": 0, "room": 0}

    def candidates(self, found):
        chosen = self.arcs(found)
        self.counts["arcs"] = len(chosen)
        self.prefetch(chosen)
        pairs = []
        for arc, driver, load in chosen:
            try:
                pairs.extend(self.pairs_at(arc, driver, load, found))
            except (LibertyError, KeyError, NotImplementedError) as error:
                self.search.refused.append((None, f"{driver}+{load}: {error}"))
        return pairs

    def arcs(self, found):
        """(arc, D, X) of the heaviest arcs whose singles at X gained little, at most self.limit."""
        best = {}
        for candidate in found:
            for instance in self._cells_of(candidate):
                best[instance] = max(best.get(instance, 0.0), candidate.worth)
        chosen = []
        seen = set()
        for arc in self.search.heavy_arcs():
            if len(chosen) >= self.limit:
                break
            source = self.graph.pins[self.graph.arc_from[arc]]
            sink = self.graph.pins[self.graph.arc_to[arc]]
            load = self.view.instance_of(sink)
            if not load or load in seen:
                continue
            seen.add(load)
            if best.get(load, 0.0) >= self.share * float(self.worth.arc[arc]):
                continue
            net = self.view.net_of(source)
            driver_pin = self.view.driver_of(net) if net else ""
            driver = self.view.instance_of(driver_pin) if driver_pin else ""
            if not driver or driver == load:
                continue
            if not self._combinational(load) or not self._combinational(driver):
                continue
            chosen.append((arc, driver, load))
        return chosen

    def _cells_of(self, candidate):
        if candidate.move == "insert":
            return [self.view.instance_of(pin) for pin in candidate.pins[:1] if pin]
        return [member.instance for member in members_of(candidate) if member.instance]

    def _combinational(self, instance):
        if self.view.is_sequential(instance) or self.search.protected(instance) == "cell":
            return False
        return len(self.predictor.instance_cell(instance, self.predictor.corners[0]).outputs) == 1

    def prefetch(self, chosen):
        """Slews and wire capacitances around each D in one call per corner, as the single moves do for X."""
        view = self.view
        if not chosen or not view.batches():
            return
        pins = set()
        nets = set()
        for _, driver, _ in chosen:
            inputs, outputs = self.search.pin_nets(driver)
            pins.update(pin for pin, _ in inputs)
            nets.update(net for _, net in inputs + outputs if net)
            for _, net in inputs:
                source = view.driver_of(net) if net else ""
                owner = view.instance_of(source) if source else ""
                if owner:
                    pins.update(pin for pin, _ in self.search.pin_nets(owner)[0])
            for _, net in outputs:
                for pin in view.loads_of(net) if net else ():
                    pins.add(pin)
                    owner = view.instance_of(pin)
                    if owner:
                        nets.update(net for _, net in self.search.pin_nets(owner)[1] if net)
        view.prefetch(sorted(pins), sorted(nets), self.predictor.corners)

    def masters(self, instance):
        """At most MASTERS faster masters: the nearest faster flavour, then larger sizes of the same flavour."""
        search = self.search
        master = self.predictor.master(instance)
        flavours = [name for name in search.policy.vt_flavours(master, faster=True) if search.available(name)]
        if search.protected(instance) == "net":
            return flavours[:MASTERS]
        library = self.predictor.library(self.predictor.corners[0])
        area = library.cell(master).area
        larger = [name for name in library.footprint_group(master)
                  if name != master and library.cell(name).area > area
                  and search.policy.same_vt(master, name) and search.available(name)
                  and not search.policy.is_pure_delay(name)]
        return (flavours[:1] + larger)[:MASTERS]

    def related(self, instance, output):
        """D's input on the heaviest arc into its output, or its slowest arc where the graph has none."""
        graph = self.graph
        index = graph.pin_index.get(output)
        best = None
        if index is not None:
            into = np.flatnonzero((np.asarray(graph.arc_to) == index) & (np.asarray(graph.arc_kind) == CELL_ARC))
            if into.size:
                best = int(into[np.argmax(self.worth.arc[into])])
        if best is not None:
            return self.predictor.port_name(graph.pins[graph.arc_from[best]])
        corner = self.predictor.corners[0]
        cell = self.predictor.instance_cell(instance, corner)
        name = self.predictor.port_name(output)
        slews = self.predictor.input_slews(instance, corner, cell)
        load = self.predictor.pin_load(output, corner)
        return max(cell.arcs_to(name), key=lambda arc: arc.delay(slews.get(arc.related_pin, 0.0), load)[0]).related_pin

    def pairs_at(self, arc, driver, load, found):
        search = self.search
        predictor = self.predictor
        scenes = self.graph.scenes
        source = self.graph.pins[self.graph.arc_from[arc]]
        anchor = self.graph.pins[self.graph.arc_to[arc]]
        driver_output = self.view.driver_of(self.view.net_of(source))
        chain = Chain(predictor, driver, load, anchor, self.related(driver, driver_output),
                      predictor.port_name(source))
        driver_masters = self.masters(driver)
        load_masters = self.masters(load)
        if not driver_masters or not load_masters:
            return []

        # the better single, timed by the same chain
        driver_master = predictor.master(driver)
        load_master = predictor.master(load)
        best = max([candidate.worth for candidate in found if load in self._cells_of(candidate)], default=0.0)
        alone = {}
        for name in driver_masters:
            alone[name] = chain.estimate(name, load_master, scenes)
            best = max(best, self._gain(alone[name], arc, anchor))
        for name in load_masters:
            best = max(best, self._gain(chain.estimate(driver_master, name, scenes), arc, anchor))
        margin = self.worth.tns_gain(arc, {scene.name: self.margin for scene in search.slow})

        pairs = []
        nets = frozenset(chain.nets(driver) | chain.nets(load))
        for first in driver_masters:
            for second in load_masters:
                prediction = chain.estimate(first, second, scenes)
                self.counts["pairs"] += 1
                if prediction.problems:
                    self.counts["electrical"] += 1
                    problem = prediction.problems[0]
                    search.refused.append((None, f"pair {driver}+{load}: electrical {problem[0]} at {problem[1]}"))
                    continue
                candidate = self.pair(chain, prediction, alone[first], first, second, nets)
                candidate.worth = search.gain(candidate, arc, anchor)
                if candidate.worth <= best + margin:
                    self.counts["margin"] += 1
                    continue
                if search.room is not None:
                    refusal = room_refusal(search.room, candidate)
                    if refusal is not None:
                        self.counts["room"] += 1
                        search.refused.append((candidate, str(refusal)))
                        continue
                pairs.append(candidate)
        return pairs

    def _gain(self, prediction, arc, anchor):
        candidate = prediction.candidate(move="pair")
        return self.search.gain(candidate, arc, anchor)

    def pair(self, chain, prediction, driver_alone, driver_master, load_master, nets):
        predictor = self.predictor
        joint = prediction.candidate(move="pair")
        first = driver_alone.candidate(move=self._move(chain.driver, driver_master))
        second_setup = _difference(joint.setup_delta, first.setup_delta)
        second_hold = _difference(joint.hold_delta, first.hold_delta)
        members = []
        for instance, master, deltas in ((chain.driver, driver_master, (first.setup_delta, first.hold_delta)),
                                         (chain.load, load_master, (second_setup, second_hold))):
            old = predictor.master(instance)
            area = predictor.cell(master, predictor.corners[0]).area - predictor.cell(old, predictor.corners[0]).area
            output = predictor.instance_cell(instance, predictor.corners[0]).outputs[0]
            members.append(Candidate(
                move=self._move(instance, master), instance=instance, master_from=old, master_to=master,
                pins=(f"{instance}/{output}",), area_delta=area, nets=frozenset(chain.nets(instance)),
                setup_delta=deltas[0], hold_delta=deltas[1], delay=dict(joint.delay), purpose="setup"))
        return Candidate(
            move="pair", instance=chain.load, pins=(chain.anchor, f"{chain.driver}/{chain.driver_output}"),
            area_delta=sum(member.area_delta for member in members), nets=nets,
            setup_delta=joint.setup_delta, hold_delta=joint.hold_delta, delay=dict(joint.delay),
            purpose="setup", members=tuple(members))

    def _move(self, instance, master):
        old = self.predictor.master(instance)
        one = self.search.policy.vt_split(old)
        two = self.search.policy.vt_split(master)
        return "vt_swap" if one and two and one[0] == two[0] else "resize"


def pair_candidates(search, found, arcs=PAIR_ARCS, counts=None):
    """Pairs at the arcs of a finished setup search (see PairSearch); counts, when given, takes its tallies."""
    pairs = PairSearch(search, arcs)
    found = pairs.candidates(found)
    if counts is not None:
        counts.update(pairs.counts)
    return found
