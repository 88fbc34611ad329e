"""Aggregate the worst paths of every failing setup endpoint of one scene.

usage: python3 signoff/setup_cones.py CONFIG [--mode MODE] [--corner NAME] [--threads 4] [--trials 0] [--top 40]
                                      [--keep TSV] [--signoff DIR]
       python3 signoff/setup_cones.py CONFIG --table TSV [--signoff DIR]   (format only)
"""

import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from delphinium_eco import config as eco_config  # noqa: E402

SCRIPT = os.path.join(ROOT, "signoff", "setup_cones.tcl")

# the library's max_fanout, and the wire delay above which a net counts as long
FANOUT_LIMIT = 8
LONG_WIRE_PS = 100.0
# past this length the wire, not the pins, sets a small driver's load
LONG_NET_UM = 200.0
# a cell counts as shared when at least this share of the failing paths runs through it
SHARED_SHARE = 0.5


class ConesError(Exception):
    pass


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_list(items):
    return "[list " + " ".join(tcl_word(item) for item in items) + "]"


def write_setup(path, config, mode, corner, trials, joint):
    for name in [config.design.odb, corner.spef, *config.design.lef, *corner.liberty, *mode.sdc]:
        if not os.path.isfile(name):
            raise ConesError(f"{name}: file not found")
    variables = " ".join(f"{tcl_word(key)} {tcl_word(value)}" for key, value in mode.vars.items())
    lines = [
        "namespace eval ::cones {}",
        f"set ::cones::mode {tcl_word(mode.name)}",
        f"set ::cones::corner {tcl_word(corner.name)}",
        f"set ::cones::odb {tcl_word(config.design.odb)}",
        f"set ::cones::lefs {tcl_list(config.design.lef)}",
        f"set ::cones::libs {tcl_list(corner.liberty)}",
        f"set ::cones::spef {tcl_word(corner.spef)}",
        f"set ::cones::sdc {tcl_list(os.path.abspath(name) for name in mode.sdc)}",
        f"set ::cones::vars [dict create {variables}]",
        f"set ::cones::root {tcl_word(os.path.dirname(os.path.abspath(mode.sdc[0])))}",
        f"set ::cones::allowed {tcl_list(config.cells.allowed)}",
        f"set ::cones::dont_use {tcl_list(config.cells.dont_use)}",
        f"set ::cones::trial_limit {int(trials)}",
        f"set ::cones::joint_limit {int(joint)}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_timer(setup, table, threads, log, timeout):
    environment = dict(os.environ, CONES_SETUP=setup, CONES_TABLE=table, TMPDIR="/tmp")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", SCRIPT]
    with open(log, "w") as handle:
        try:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     timeout=timeout)
        except FileNotFoundError:
            raise ConesError("openroad: not found")
        except subprocess.TimeoutExpired:
            raise ConesError(f"openroad did not end within {timeout} s ({log})")
    if status != 0 or not os.path.isfile(table):
        errors = [line.strip() for line in open(log, errors="replace") if "Error" in line or "Signal" in line]
        raise ConesError(f"openroad exited with status {status} ({log}): {' '.join(errors[-2:])}")


def read_table(path):
    if not os.path.isfile(path):
        raise ConesError(f"{path}: not found")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not re.fullmatch(r"# end \d+", lines[-1]):
        raise ConesError(f"{path}: no end line, the table is not complete")
    count = int(lines[-1].split()[2])
    rows = [line.split("\t") for line in lines[:-1]]
    if len(rows) != count:
        raise ConesError(f"{path}: {len(rows)} rows, the end line says {count}")
    return rows


WIDTHS = {"scene": 5, "timed": 2, "uncertainty": 4, "path": 21, "stage": 16, "walked": 2, "net": 7,
          "measured": 2, "family": None, "delay": 8, "tried": 2, "joint": 8, "joint_scene": 6, "joint_start": 3,
          "joined": 2, "after": 3}


def number(text, row):
    try:
        return float(text)
    except ValueError:
        raise ConesError(f"not a number: {text!r} in {' '.join(row[:3])} ...")


class Table:
    def __init__(self, rows):
        self.scene = None
        self.after = None
        self.milestones = {}
        self.paths = {}
        self.stages = {}
        self.nets = {}
        self.families = {}
        self.delays = {}
        self.joint = []
        self.joint_starts = []
        self.joint_scene = None
        for row in rows:
            kind = row[0]
            if kind not in WIDTHS:
                raise ConesError(f"unknown row kind {kind!r}")
            if WIDTHS[kind] is not None and len(row) != WIDTHS[kind]:
                raise ConesError(f"{kind} row of {len(row)} fields, {WIDTHS[kind]} expected: {' '.join(row[:3])}")
            if kind == "scene":
                self.scene = dict(mode=row[1], corner=row[2], wns=number(row[3], row), tns=number(row[4], row))
            elif kind == "after":
                self.after = (number(row[1], row), number(row[2], row))
            elif kind in ("timed", "walked", "measured", "tried", "joined"):
                self.milestones[kind] = number(row[1], row) / 1000.0
            elif kind == "path":
                self.paths[row[1]] = dict(
                    endpoint=row[2], end_instance=row[3], end_master=row[4], end_macro=row[5] == "1",
                    start=row[6], start_instance=row[7], start_master=row[8], start_macro=row[9] == "1",
                    start_clock=row[10], end_clock=row[11], role=row[12], path_delay=row[13] == "1",
                    slack=number(row[14], row), arrival=number(row[15], row), required=number(row[16], row),
                    launch=None if row[17] == "-" else number(row[17], row), capture=number(row[18], row),
                    skew=None if row[19] == "-" else number(row[19], row), margin=number(row[20], row))
                self.stages[row[1]] = []
            elif kind == "stage":
                if row[1] not in self.stages:
                    raise ConesError(f"stage of unknown path {row[1]}")
                self.stages[row[1]].append(dict(
                    instance=row[2], master=row[3], source=row[4], source_edge=row[5], output=row[6],
                    output_edge=row[7], cell=number(row[8], row),
                    in_slew=None if row[9] == "-" else number(row[9], row), out_slew=number(row[10], row),
                    net=row[11], load=row[12], wire=number(row[13], row), x=number(row[14], row),
                    y=number(row[15], row)))
            elif kind == "net":
                self.nets[row[1]] = dict(driver=row[2], fanout=int(row[3]), pin_cap=number(row[4], row),
                                         wire_cap=number(row[5], row), length=number(row[6], row))
            elif kind == "family":
                self.families[row[1]] = dict(master=row[2], count=int(row[3]), candidates=row[4:])
            elif kind == "joint":
                self.joint.append(dict(sweep=int(row[1]), instance=row[2], master=row[3], new=row[4],
                                       wns=number(row[5], row), tns=number(row[6], row), area=number(row[7], row)))
            elif kind == "joint_start":
                self.joint_starts.append((row[1], int(row[2])))
            elif kind == "joint_scene":
                self.joint_scene = dict(changed=int(row[1]), wns=number(row[2], row), tns=number(row[3], row),
                                        failing=int(row[4]), area=number(row[5], row))
            elif kind == "delay":
                self.delays.setdefault((row[1], row[2]), {})[tuple(row[3:7])] = number(row[7], row)
        if self.scene is None or self.after is None or self.joint_scene is None or not self.paths:
            raise ConesError("the table lacks its scene, joint, after or path rows")
        if self.joint_scene["changed"] != len(self.joint):
            raise ConesError(f"the greedy passes name {len(self.joint)} changes, their summary "
                             f"{self.joint_scene['changed']}")
        for index, stages in self.stages.items():
            if not stages:
                raise ConesError(f"path {index} to {self.paths[index]['endpoint']} has no stage")
            if stages[-1]["load"] != self.paths[index]["endpoint"]:
                raise ConesError(f"path {index} ends at {stages[-1]['load']}, not at its endpoint")
        for name in {stage["net"] for stages in self.stages.values() for stage in stages}:
            if name not in self.nets:
                raise ConesError(f"net {name} has no net row")
        for instance, family in self.families.items():
            for master in [family["master"], *family["candidates"]] if family["candidates"] else []:
                if (instance, master) not in self.delays:
                    raise ConesError(f"{instance}: no delays with {master}")


def bus(name):
    return re.sub(r"\[\d+\]", "", name)


def group(instance, pin, master, macro):
    if master == "port":
        return bus(instance)
    base = bus(instance.split("$", 1)[0])
    return base + "/" + bus(pin.rsplit("/", 1)[1]) if macro else base


def spread(values):
    if not values:
        return "-", "-", "-"
    return min(values), statistics.median(values), max(values)


def short(name, width):
    return name if len(name) <= width else name[:width - 1] + "~"


class Analysis:
    def __init__(self, table):
        self.table = table
        self.paths = table.paths
        self.users = {}
        self.net_users = {}
        for index, stages in table.stages.items():
            for position, stage in enumerate(stages):
                if stage["source"] != "-":
                    self.users.setdefault(stage["instance"], []).append((index, position))
                self.net_users.setdefault(stage["net"], []).append((index, position))
        self.base = {}
        self.ratio = {}
        for index, stages in table.stages.items():
            for stage in stages:
                own = (stage["source"], stage["output"], stage["source_edge"], stage["output_edge"])
                wire = (stage["output"], stage["load"], stage["output_edge"], stage["output_edge"])
                self.ratio.setdefault(own, stage["cell"])
                self.ratio.setdefault(wire, stage["wire"])
        for (instance, master), delays in table.delays.items():
            if master != table.families[instance]["master"]:
                continue
            for arc, delay in delays.items():
                self.base[arc] = delay
        for arc, path_delay in list(self.ratio.items()):
            graph = self.base.get(arc)
            self.ratio[arc] = path_delay / graph if graph and graph > 0.001 else 1.0

    def worst(self, users):
        return min(users, key=lambda user: self.paths[user[0]]["slack"])

    # first-order slack gain of one path when the stage's instance takes another master
    def gain(self, index, position, master):
        stages = self.table.stages[index]
        stage = stages[position]
        instance = stage["instance"]
        trial = self.table.delays[(instance, master)]
        base = self.table.delays[(instance, self.table.families[instance]["master"])]
        own = (stage["source"], stage["output"], stage["source_edge"], stage["output_edge"])
        gain = self.ratio[own] * (base[own] - trial[own])
        if position > 0:
            driver = stages[position - 1]
            upstream = [(driver["output"], driver["load"], driver["output_edge"], driver["output_edge"])]
            if driver["source"] != "-":
                upstream.append((driver["source"], driver["output"], driver["source_edge"], driver["output_edge"]))
            for arc in upstream:
                gain -= self.ratio[arc] * (trial[arc] - base[arc])
        return gain

    def worth(self, instance, master):
        total = 0.0
        for index, position in self.users[instance]:
            total += min(self.gain(index, position, master), -self.paths[index]["slack"])
        return total

    def fastest(self, instance):
        family = self.table.families.get(instance)
        if not family:
            return None
        if not family["candidates"]:
            return family["master"], None
        index, position = self.worst(self.users[instance])
        stage = self.table.stages[index][position]
        own = (stage["source"], stage["output"], stage["source_edge"], stage["output_edge"])
        masters = [family["master"], *family["candidates"]]
        delays = {master: self.table.delays[(instance, master)][own] for master in masters}
        best = min(masters, key=lambda master: (delays[master], master != family["master"]))
        return best, self.ratio[own] * delays[best]


def print_table(header, rows, formats):
    widths = [len(title) for title in header]
    cells = []
    for row in rows:
        line = [("%" + fmt) % value if value not in (None, "-") else "-" for value, fmt in zip(row, formats)]
        cells.append(line)
        widths = [max(width, len(cell)) for width, cell in zip(widths, line)]
    print("  ".join(title.ljust(width) if index == 0 else title.rjust(width)
                    for index, (title, width) in enumerate(zip(header, widths))))
    for line in cells:
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))


def group_rows(paths, key):
    groups = {}
    for path in paths.values():
        groups.setdefault(key(path), []).append(path["slack"])
    rows = [(name, len(slacks), min(slacks), sum(slacks) / 1000.0) for name, slacks in groups.items()]
    return sorted(rows, key=lambda row: (row[3], row[0]))


def report(table, top):
    analysis = Analysis(table)
    paths = table.paths
    failing = len(paths)
    scene = table.scene
    print(f"scene {scene['mode']}/{scene['corner']}: WNS {scene['wns'] / 1000:.4f} ns, "
          f"TNS {scene['tns'] / 1000:.4f} ns, {failing} failing endpoints")
    total = sum(path["slack"] for path in paths.values())
    worst = min(path["slack"] for path in paths.values())
    print(f"sum of the worst paths' slacks {total / 1000:.4f} ns, worst {worst / 1000:.4f} ns")

    # startpoint and endpoint groups
    print()
    print("failing endpoints by startpoint kind and clocks")
    kinds = {}
    for path in paths.values():
        kind = ("port" if path["start_master"] == "port" else "macro" if path["start_macro"] else "register")
        crossing = "set_max_delay" if path["path_delay"] else "same clock" \
            if path["start_clock"] == path["end_clock"] else f"{path['start_clock']} to {path['end_clock']}"
        kinds.setdefault((kind, crossing, path["role"]), []).append(path["slack"])
    print_table(("start", "timing", "check", "endpoints", "worst_ps", "total_ns"),
                [(*key, len(value), min(value), sum(value) / 1000.0) for key, value in sorted(kinds.items())],
                ("s", "s", "s", "d", ".1f", ".3f"))
    for title, key in (("startpoint group", lambda path: group(path["start_instance"], path["start"],
                                                                 path["start_master"], path["start_macro"])),
                       ("endpoint group", lambda path: group(path["end_instance"], path["endpoint"],
                                                             path["end_master"], path["end_macro"]))):
        print()
        rows = group_rows(paths, key)
        print(f"failing endpoints by {title} ({len(rows)} groups)")
        print_table((title.split()[0], "endpoints", "worst_ps", "total_ns"), rows[:top], ("s", "d", ".1f", ".3f"))
        if len(rows) > top:
            rest = rows[top:]
            print(f"... {len(rest)} more groups, {sum(row[1] for row in rest)} endpoints, "
                  f"{sum(row[3] for row in rest):.3f} ns")

    # path composition
    shared = {name for name, users in analysis.users.items() if len(users) >= SHARED_SHARE * failing}
    names = ("stages", "cell_ps", "wire_ps", "cell_share", "clock_to_output_ps", "skew_ps", "pessimism_ps",
             "setup_ps", "shared_stages", "shared_ps", "hops_um", "direct_um")
    columns = {name: [] for name in names}
    for index, path in paths.items():
        stages = table.stages[index]
        cells = [stage for stage in stages if stage["source"] != "-"]
        cell = sum(stage["cell"] for stage in stages)
        wire = sum(stage["wire"] for stage in stages)
        if path["launch"] is not None and abs(path["launch"] + cell + wire - path["arrival"]) > 1.0:
            raise ConesError(f"{path['endpoint']}: launch {path['launch']} ps and stages {cell + wire:.3f} ps "
                             f"do not add up to the arrival {path['arrival']} ps")
        columns["stages"].append(len(cells))
        columns["cell_ps"].append(cell)
        columns["wire_ps"].append(wire)
        columns["cell_share"].append(100.0 * cell / (cell + wire))
        if path["launch"] is not None and cells:
            columns["clock_to_output_ps"].append(cells[0]["cell"])
        if path["skew"] is not None:
            removed = path["skew"] - path["capture"] + path["launch"]
            if removed < -0.5:
                raise ConesError(f"{path['endpoint']}: pessimism removal of {removed:.1f} ps, so the clock "
                                 f"uncertainty was not read")
            columns["skew_ps"].append(path["skew"])
            columns["pessimism_ps"].append(removed)
        columns["setup_ps"].append(path["margin"])
        inside = [stage for stage in cells if stage["instance"] in shared]
        columns["shared_stages"].append(len(inside))
        columns["shared_ps"].append(sum(stage["cell"] + stage["wire"] for stage in inside))
        columns["hops_um"].append(sum(abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
                                      for before, after in zip(stages, stages[1:])))
        columns["direct_um"].append(abs(stages[-1]["x"] - stages[0]["x"]) + abs(stages[-1]["y"] - stages[0]["y"]))
    print()
    print(f"composition of the {failing} failing worst paths (skew is capture latency and pessimism removal "
          f"less launch latency; shared stages are cells on at least {SHARED_SHARE:.0%} of the failing paths, "
          f"{len(shared)} cells; hops sum the distances from each driving cell to the next, direct is the "
          f"distance from the first to the last)")
    print_table(("figure", "min", "median", "max", "paths"),
                [(name, *spread(values), len(values)) for name, values in columns.items()],
                ("s", ".1f", ".1f", ".1f", "d"))

    # heaviest cells
    print()
    print(f"cells on failing worst paths: {len(analysis.users)}; the {top} on the most paths, the slower first "
          f"among equals, with the stage on the worst of them (ps, fF, um)")

    def worst_stage(name):
        index, position = analysis.worst(analysis.users[name])
        return table.stages[index][position]

    instances = sorted(analysis.users, key=lambda name: (-len(analysis.users[name]), -worst_stage(name)["cell"], name))
    rows = []
    for instance in instances[:top]:
        stage = worst_stage(instance)
        net = table.nets[stage["net"]]
        fastest = analysis.fastest(instance)
        if fastest is None:
            fastest_master, fastest_delay, worth = "untried", None, None
        elif fastest[1] is None:
            fastest_master, fastest_delay, worth = "none", None, None
        elif fastest[0] == table.families[instance]["master"]:
            fastest_master, fastest_delay, worth = "-", None, 0.0
        else:
            fastest_master, fastest_delay = fastest
            worth = analysis.worth(instance, fastest_master) / 1000.0
        rows.append((short(instance, 30), stage["master"], len(analysis.users[instance]), stage["cell"],
                     net["pin_cap"] + net["wire_cap"], net["fanout"], stage["in_slew"], stage["out_slew"],
                     net["length"], stage["wire"], fastest_master, fastest_delay, worth))
    print_table(("instance", "master", "paths", "delay", "load", "fo", "slew_in", "slew_out", "wire_um",
                 "wire_ps", "fastest", "its_delay", "tns_ns"), rows,
                ("s", "s", "d", ".1f", ".1f", "d", ".1f", ".1f", ".0f", ".1f", "s", ".1f", ".3f"))

    print()
    print("tns_ns sums over the cell's failing paths the slack that the fastest master gives back at the same "
          "input slew and load, less its driver's and wire's loss to the larger input pin, each path capped at "
          "its own slack; the cells' figures overlap and do not add, and fastest is - where the cell's own "
          "master is already the fastest and none where the library has no other")

    # greedy passes
    joint = table.joint_scene
    print()
    print(f"greedy passes over the masters of the {top} most shared cells, each kept where the scene's TNS "
          f"falls: {joint['changed']} changed, WNS {joint['wns'] / 1000:.4f} ns, TNS {joint['tns'] / 1000:.4f} ns, "
          f"{joint['failing']} failing endpoints, cell area +{joint['area']:.0f} um2")
    if table.joint:
        print_table(("instance", "pass", "master", "new", "wns_ns", "tns_ns", "area_um2"),
                    [(short(item["instance"], 30), item["sweep"], item["master"], item["new"], item["wns"] / 1000.0,
                      item["tns"] / 1000.0, item["area"]) for item in table.joint],
                    ("s", "d", "s", "s", ".4f", ".3f", ".0f"))
    print()
    print(f"startpoints of the endpoints that still fail after the pass ({len(table.joint_starts)})")
    print_table(("startpoint", "endpoints"), table.joint_starts[:10], ("s", "d"))

    # heaviest nets
    print()
    print(f"nets on failing worst paths: {len(analysis.net_users)}; the {top} on the most paths (ps, fF, um)")
    nets = sorted(analysis.net_users, key=lambda name: (-len(analysis.net_users[name]), name))

    def net_row(name):
        users = analysis.net_users[name]
        net = table.nets[name]
        index, position = analysis.worst(users)
        stage = table.stages[index][position]
        longest = max(table.stages[index][position]["wire"] for index, position in users)
        return (short(name, 24), stage["master"], len(users), net["fanout"], net["pin_cap"], net["wire_cap"],
                net["length"], stage["cell"], longest)

    header = ("net", "driver", "paths", "fo", "pin_cap", "wire_cap", "wire_um", "driver_ps", "wire_ps")
    formats = ("s", "s", "d", "d", ".1f", ".1f", ".0f", ".1f", ".1f")
    print_table(header, [net_row(name) for name in nets[:top]], formats)

    # high fanout and long nets
    for title, test in ((f"fanout above {FANOUT_LIMIT}", lambda name: table.nets[name]["fanout"] > FANOUT_LIMIT),
                        (f"routed length above {LONG_NET_UM:.0f} um",
                         lambda name: table.nets[name]["length"] > LONG_NET_UM),
                        (f"wire delay above {LONG_WIRE_PS:.0f} ps on a failing path",
                         lambda name: max(table.stages[index][position]["wire"]
                                          for index, position in analysis.net_users[name]) > LONG_WIRE_PS)):
        chosen = [name for name in nets if test(name)]
        crossing = {index for name in chosen for index, _ in analysis.net_users[name]}
        delay = sum(table.stages[index][position]["wire"] + table.stages[index][position]["cell"]
                    for name in chosen for index, position in analysis.net_users[name])
        print()
        print(f"nets with {title}: {len(chosen)}, on {len(crossing)} failing paths, "
              f"{delay / 1000:.1f} ns of driver and wire delay summed over those paths")
        if chosen:
            print_table(header, [net_row(name) for name in chosen[:top]], formats)


def signoff_facts(folder, mode, role):
    timing = os.path.join(folder, "timing", mode)
    if not os.path.isdir(timing):
        raise ConesError(f"{timing}: not found")
    for corner in sorted(os.listdir(timing)):
        session = os.path.join(timing, corner, "sta.tcl")
        if not os.path.isfile(session) or f'"SIGNOFF_ROLE" "{role}"' not in open(session).read():
            continue
        facts = os.path.join(timing, corner, "sta.tsv")
        if not os.path.isfile(facts):
            raise ConesError(f"{facts}: not found")
        slacks = {}
        worst = None
        for line in open(facts):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"]:
                value = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
            elif fields[:2] == ["worst", "max"]:
                worst = float(fields[2]) * 1000.0
        if worst is None or not slacks:
            raise ConesError(f"{facts}: no setup slack")
        return corner, worst, slacks
    raise ConesError(f"{timing}: no scene with role {role}")


def compare(table, folder, mode, role):
    corner, worst, slacks = signoff_facts(folder, mode, role)
    theirs = {name: value for name, value in slacks.items() if value < 0}
    ours = {path["endpoint"]: path["slack"] for path in table.paths.values()}
    their_total = sum(theirs.values())
    failures = []
    if abs(worst - table.scene["wns"]) > 1.0:
        failures.append(f"WNS {table.scene['wns']:.3f} ps, sign-off {worst:.3f} ps")
    if abs(their_total - table.scene["tns"]) > 1.0:
        failures.append(f"TNS {table.scene['tns']:.3f} ps, sign-off {their_total:.3f} ps")
    if set(theirs) != set(ours):
        failures.append(f"{len(ours)} failing endpoints, sign-off {len(theirs)}, "
                        f"{len(set(ours) ^ set(theirs))} differ")
    differ = [name for name in set(ours) & set(theirs) if abs(ours[name] - theirs[name]) > 1.0]
    if differ:
        failures.append(f"{len(differ)} endpoints differ from sign-off's slack by more than 1 ps, "
                        f"for example {sorted(differ)[0]}")
    print()
    print(f"sign-off ({folder}, {mode} at {corner}): WNS {worst / 1000:.4f} ns, TNS {their_total / 1000:.4f} ns, "
          f"{len(theirs)} failing endpoints")
    if failures:
        for failure in failures:
            print("MISMATCH " + failure)
        raise ConesError(f"{len(failures)} figures differ from sign-off's")
    print("sign-off's WNS, TNS and failing endpoints match within 1 ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--mode", default=None, help="mode name, needed when the configuration has several")
    parser.add_argument("--corner", default=None, help="corner name, the slow-role corner when left out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--trials", type=int, default=0,
                        help="try other masters on this many of the most shared cells, 0 for every cell")
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds the timer may take")
    parser.add_argument("--table", default=None, help="format this table instead of timing again")
    parser.add_argument("--keep", default=None, help="write the timer's table here")
    parser.add_argument("--signoff", default=None, help="sign-off output folder to hold the figures against")
    args = parser.parse_args()

    started = time.time()
    try:
        config = eco_config.load(args.config)
        if args.mode is None and len(config.modes) != 1:
            raise ConesError(f"{args.config}: {len(config.modes)} modes, name one with --mode")
        modes = [mode for mode in config.modes if args.mode in (None, mode.name)]
        if not modes:
            raise ConesError(f"{args.config}: no mode {args.mode}")
        mode = modes[0]
        corners = [corner for corner in config.corners
                   if (corner.name == args.corner if args.corner else corner.role == "slow")]
        if len(corners) != 1:
            raise ConesError(f"{args.config}: no single corner {args.corner or 'of role slow'}")
        corner = corners[0]
        if args.table:
            rows = read_table(args.table)
        else:
            with tempfile.TemporaryDirectory() as folder:
                setup = os.path.join(folder, "setup.tcl")
                table = args.keep or os.path.join(folder, "table.tsv")
                log = args.keep + ".log" if args.keep else os.path.join(folder, "openroad.log")
                write_setup(setup, config, mode, corner, args.trials, args.top)
                run_timer(setup, table, args.threads, log, args.timeout)
                rows = read_table(table)
        table = Table(rows)
        if (table.scene["mode"], table.scene["corner"]) != (mode.name, corner.name):
            raise ConesError(f"the table times {table.scene['mode']} at {table.scene['corner']}, "
                             f"not {mode.name} at {corner.name}")
        if abs(table.after[0] - table.scene["wns"]) > 0.01 or abs(table.after[1] - table.scene["tns"]) > 0.01:
            raise ConesError(f"the trials left WNS {table.after[0]} ps and TNS {table.after[1]} ps, "
                             f"against {table.scene['wns']} and {table.scene['tns']} before them")
        report(table, args.top)
        if args.signoff:
            compare(table, args.signoff, mode.name, corner.role)
        milestones = ", ".join(f"{name} at {value:.0f} s" for name, value in table.milestones.items())
        print()
        print(f"timer: {milestones}; formatter ended {time.time() - started:.0f} s after it started")
    except (ConesError, eco_config.InputError) as error:
        lines = error.lines() if isinstance(error, eco_config.InputError) else [str(error)]
        for line in lines:
            print("setup_cones: error: " + line, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
