from dataclasses import dataclass, field

import numpy as np

MOVES = ("vt_swap", "resize", "insert", "clone", "pin_swap", "pair")

CELL_ARC = 0
NET_ARC = 1


@dataclass(frozen=True)
class Scene:
    name: str
    mode: str
    corner: str
    role: str


@dataclass
class TimingGraph:
    """Snapshot of the timing graph around the violations, one column per scene.

    Slacks and slews are in seconds. A pin that a scene does not time holds
    +inf slack there.
    """

    scenes: list
    pins: list
    arc_from: np.ndarray
    arc_to: np.ndarray
    arc_kind: np.ndarray
    setup_slack: np.ndarray
    hold_slack: np.ndarray
    slew: np.ndarray
    endpoints: np.ndarray = field(default_factory=lambda: np.zeros(0, dtype=np.int64))
    pin_index: dict = field(default_factory=dict)

    def __post_init__(self):
        if not self.pin_index:
            self.pin_index = {name: index for index, name in enumerate(self.pins)}

    def scene_index(self, name):
        for index, scene in enumerate(self.scenes):
            if scene.name == name:
                return index
        raise KeyError(name)


@dataclass
class Candidate:
    move: str
    instance: str = ""
    master_from: str = ""
    master_to: str = ""
    net: str = ""
    loads: tuple = ()
    pins: tuple = ()
    location: tuple = ()
    # an insert of equal cells in series, one site each in chain order
    chain: int = 1
    chain_locations: tuple = ()
    area_delta: float = 0.0
    nets: frozenset = frozenset()
    # predicted change per scene name: {pin: seconds}
    setup_delta: dict = field(default_factory=dict)
    hold_delta: dict = field(default_factory=dict)
    # predicted delay of the inserted or changed stage per corner name
    delay: dict = field(default_factory=dict)
    worth: float = 0.0
    purpose: str = ""
    # the two master changes of a joint sizing, in change-list order
    members: tuple = ()

    def cell_locations(self):
        """Site of every new cell in chain order; a single cell has its location alone."""
        if self.chain > 1:
            return tuple(self.chain_locations)
        return (self.location,) if self.location else ()


def chain_names(first, count):
    """Names of a chain's cells or nets: the first as given, the others numbered from 2."""
    if not first:
        return []
    return [first] + [f"{first}_{number}" for number in range(2, count + 1)]


@dataclass
class Edit:
    index: int
    commit: int
    candidate: Candidate
    new_instance: str = ""
    new_net: str = ""
    undo: dict = field(default_factory=dict)

    def _count(self):
        return self.candidate.chain if self.candidate.move == "insert" else 1

    @property
    def new_instances(self):
        """Every cell the edit creates, in chain order (each net is named after its driver)."""
        return chain_names(self.new_instance, self._count())

    @property
    def new_nets(self):
        """Every net the edit creates; the last one drives the moved loads."""
        return chain_names(self.new_net, self._count())


# slack for setup and hold, excess over the limit for the electrical kinds
UNITS = {"setup": "ns", "hold": "ns", "slew": "ns", "cap": "pF", "fanout": "loads"}


@dataclass
class Violation:
    kind: str
    scene: str
    object: str
    value: float
    reason: str = ""
    proof: dict = field(default_factory=dict)

    @property
    def unit(self):
        return UNITS.get(self.kind, "")


EXCUSING_REASONS = ("protected", "constraint", "no_site", "no_setup_room")
OPEN_REASONS = ("area_budget", "no_candidate", "reroute_drift")


class DesignView:
    """What selection and estimation may ask of the design.

    The OpenROAD session implements it; unit tests use small fakes. Capacitance
    is in farads, time in seconds, length in micrometres.
    """

    def instance_of(self, pin):
        raise NotImplementedError

    def master_of(self, instance):
        raise NotImplementedError

    def is_output(self, pin):
        raise NotImplementedError

    def net_of(self, pin):
        raise NotImplementedError

    def driver_of(self, net):
        raise NotImplementedError

    def loads_of(self, net):
        raise NotImplementedError

    def wire_cap(self, net, corner):
        raise NotImplementedError

    def wire_res(self, net, corner):
        raise NotImplementedError

    def pin_cap(self, pin, corner):
        raise NotImplementedError

    def input_slew(self, pin, corner):
        raise NotImplementedError

    def is_protected(self, name):
        raise NotImplementedError

    def is_sequential(self, instance):
        raise NotImplementedError

    def location(self, instance):
        raise NotImplementedError

    def net_length(self, net):
        raise NotImplementedError

    def rc_per_um(self, net, corner):
        """Resistance (ohm/um) and capacitance (F/um) of the layers the net uses."""
        raise NotImplementedError

    def free_site(self, x, y, width, radius):
        """Nearest free legal site of the width within the radius, or None."""
        raise NotImplementedError

    def master_width(self, master):
        """Width of a master in micrometres."""
        raise NotImplementedError

    def slack_through(self, pins, scene):
        """Worst setup slack in seconds of any path through every pin of the list, at one scene."""
        raise NotImplementedError
