import gzip
import math
import re

import numpy as np
import pytest

from delphinium_eco.liberty import Library, parse_liberty
from delphinium_eco.model import CELL_ARC, NET_ARC, DesignView, Scene, TimingGraph

PS = 1e-12
FF = 1e-15

def near(expected, rel=1e-6):
    # plain pytest.approx allows 1e-12 absolute, a whole picosecond, so that floor is removed
    return pytest.approx(expected, rel=rel, abs=0.0)


# grid of every generated table, in ps and fF
SLEWS = (5.0, 50.0)
LOADS = (1.0, 10.0)


def loaded(base, slope=0.1):
    """Delay or slew of base ps plus slope ps per fF of load."""
    return lambda slew, load: base + slope * load


def _table(name, value):
    if callable(value):
        rows = [[value(slew, load) for load in LOADS] for slew in SLEWS]
    else:
        rows = [[value] * len(LOADS) for _ in SLEWS]
    text = ", ".join('"' + ", ".join(f"{number:g}" for number in row) + '"' for row in rows)
    return f"        {name} (delay_2x2) {{\n          values ({text});\n        }}\n"


def _timing(related, delay, transition, timing_type="combinational", sense="positive_unate"):
    text = "      timing () {\n"
    text += f'        related_pin : "{related}";\n'
    text += f"        timing_type : {timing_type};\n"
    if timing_type == "combinational":
        text += f"        timing_sense : {sense};\n"
    for name in ("cell_rise", "cell_fall"):
        text += _table(name, delay)
    for name in ("rise_transition", "fall_transition"):
        text += _table(name, transition)
    return text + "      }\n"


def cell_text(name, area, inputs, outputs, delays, transition=8.0, clock=None):
    """One Liberty cell. inputs maps pin to fF, outputs pin to function, delays input pin to ps."""
    text = f"  cell ({name}) {{\n    area : {area:g};\n"
    if clock:
        text += '    ff (IQ, IQN) {\n      clocked_on : "%s";\n      next_state : "D";\n    }\n' % clock
    for pin, capacitance in inputs.items():
        text += f"    pin ({pin}) {{\n      direction : input;\n      capacitance : {capacitance:g};\n"
        if pin == clock:
            text += "      clock : true;\n"
        text += "    }\n"
    for pin, function in outputs.items():
        text += f'    pin ({pin}) {{\n      direction : output;\n      function : "{function}";\n'
        for related, delay in delays.items():
            if related == clock:
                text += _timing(related, delay, transition, "rising_edge")
            else:
                sense = "negative_unate" if function.startswith("!") else "positive_unate"
                text += _timing(related, delay, transition, sense=sense)
        text += "    }\n"
    return text + "  }\n"


def library_text(cells, name="small"):
    head = (f"library ({name}) {{\n"
            "  delay_model : table_lookup;\n"
            '  time_unit : "1ps";\n'
            "  capacitive_load_unit (1,ff);\n"
            "  lu_table_template (delay_2x2) {\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            f'    index_1 ("{SLEWS[0]:g}, {SLEWS[1]:g}");\n'
            f'    index_2 ("{LOADS[0]:g}, {LOADS[1]:g}");\n'
            "  }\n")
    return head + "".join(cells) + "}\n"


def buffer(name, area, delay, input_cap=0.5, transition=8.0):
    return cell_text(name, area, {"A": input_cap}, {"Y": "A"}, {"A": delay}, transition)


def inverter(name, area, delay, input_cap=0.5, transition=8.0):
    return cell_text(name, area, {"A": input_cap}, {"Y": "!A"}, {"A": delay}, transition)


def nand2(name, area, delay_a, delay_b, input_cap=0.5, transition=8.0):
    return cell_text(name, area, {"A": input_cap, "B": input_cap}, {"Y": "!(A * B)"},
                     {"A": delay_a, "B": delay_b}, transition)


def register(name, area, delay, input_cap=0.5, transition=8.0):
    return cell_text(name, area, {"CLK": input_cap, "D": input_cap}, {"QN": "IQN"},
                     {"CLK": delay}, transition, clock="CLK")


def library(cells):
    return Library(parse_liberty(library_text(cells), source="small.lib"))


class SmallDesign(DesignView):
    """A hand-made netlist with placement, wires and free sites, in um and SI units."""

    def __init__(self, libraries, rc=(20.0, 0.2 * FF), slew=10 * PS, wire_um=None):
        self.libraries = libraries
        self.rc = rc
        self.slew = slew
        self.wire_um = wire_um
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.pin_nets = {}
        self.protected = set()
        self.sites = None
        self.site_calls = []
        self.through = None

    def add(self, instance, master, at=(0.0, 0.0)):
        self.masters[instance] = master
        self.places[instance] = tuple(float(value) for value in at)

    def connect(self, net, driver, loads):
        self.nets[net] = (driver, list(loads))
        for pin in [driver] + list(loads):
            self.pin_nets[pin] = net

    def _cell(self, instance, corner=None):
        corner = corner or next(iter(self.libraries))
        return self.libraries[corner].cell(self.masters[instance])

    def instance_of(self, pin):
        return pin.rsplit("/", 1)[0] if "/" in pin else ""

    def master_of(self, instance):
        return self.masters[instance]

    def is_output(self, pin):
        instance = self.instance_of(pin)
        if not instance:
            return self.nets.get(self.pin_nets.get(pin), ("",))[0] == pin
        return self._cell(instance).pins[pin.rsplit("/", 1)[1]].direction == "output"

    def net_of(self, pin):
        return self.pin_nets.get(pin, "")

    def driver_of(self, net):
        return self.nets[net][0]

    def loads_of(self, net):
        return list(self.nets[net][1])

    def wire_cap(self, net, corner):
        return self.net_length(net) * self.rc_per_um(net, corner)[1]

    def wire_res(self, net, corner):
        return self.net_length(net) * self.rc_per_um(net, corner)[0]

    def pin_cap(self, pin, corner):
        instance = self.instance_of(pin)
        if not instance:
            return 1.0 * FF
        return self._cell(instance, corner).pin_cap(pin.rsplit("/", 1)[1])

    def input_slew(self, pin, corner):
        return self.slew

    def is_protected(self, name):
        return name in self.protected

    def is_sequential(self, instance):
        return self._cell(instance).sequential

    def location(self, instance):
        return self.places[instance]

    def port_location(self, pin):
        return (0.0, 0.0)

    def net_length(self, net):
        # half perimeter of the pins' instances unless a length is forced
        if self.wire_um is not None:
            return self.wire_um
        driver, loads = self.nets[net]
        points = [self.places[self.instance_of(pin)] if self.instance_of(pin) else (0.0, 0.0)
                  for pin in [driver] + loads]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def rc_per_um(self, net, corner):
        return self.rc[corner] if isinstance(self.rc, dict) else self.rc

    def slack_through(self, pins, scene):
        if self.through is None:
            raise NotImplementedError
        return self.through

    def free_site(self, x, y, width, radius):
        self.site_calls.append(radius)
        if self.sites is None:
            return (x, y)
        best = None
        for site in self.sites:
            distance = abs(site[0] - x) + abs(site[1] - y)
            if distance <= radius and (best is None or distance < best[0]):
                best = (distance, site)
        return best[1] if best else None


def timing_graph(scenes, arcs, setup=None, hold=None, endpoints=()):
    """TimingGraph from (from, to) pin pairs, with slacks in ps per scene and +inf where none is given.

    An arc whose pins share an instance is a cell arc, any other a net arc.
    """
    pins = []
    for pair in arcs:
        for pin in pair:
            if pin not in pins:
                pins.append(pin)
    for pin in list(endpoints) + list(setup or {}) + list(hold or {}):
        if pin not in pins:
            pins.append(pin)
    index = {pin: number for number, pin in enumerate(pins)}

    def column_table(values):
        table = np.full((len(pins), len(scenes)), math.inf)
        for pin, row in (values or {}).items():
            table[index[pin], :] = np.asarray(row, dtype=float) * PS
        return table

    def kind(pair):
        same = "/" in pair[0] and pair[0].rsplit("/", 1)[0] == pair[1].rsplit("/", 1)[0]
        return CELL_ARC if same else NET_ARC

    return TimingGraph(
        scenes=list(scenes),
        pins=pins,
        arc_from=np.array([index[a] for a, _ in arcs], dtype=np.int64),
        arc_to=np.array([index[b] for _, b in arcs], dtype=np.int64),
        arc_kind=np.array([kind(pair) for pair in arcs], dtype=np.int64),
        setup_slack=column_table(setup),
        hold_slack=column_table(hold),
        slew=np.full((len(pins), len(scenes)), 10 * PS),
        endpoints=np.array([index[pin] for pin in endpoints], dtype=np.int64),
    )


def scenes(modes=("func",), corners=(("slow", "slow"), ("fast", "fast"))):
    return [Scene(f"{mode}/{corner}", mode, corner, role) for mode in modes for corner, role in corners]


def arc_index(graph, source, sink):
    for number in range(len(graph.arc_from)):
        if graph.pins[graph.arc_from[number]] == source and graph.pins[graph.arc_to[number]] == sink:
            return number
    raise KeyError(f"{source} -> {sink}")


def kit_table(path, cell, table):
    """First table of a kind in a cell of a Liberty file, read with plain regular expressions.

    Returns slews (ps), loads (fF) and rows of values (ps), so that tests compare
    the reader against the file's own text.
    """
    raw = path.read_bytes()
    text = (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode()
    body = text[text.index(f"cell ({cell})"):]
    match = re.search(table + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                      r"\s*values \(([^;]*)\);", body)
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows
