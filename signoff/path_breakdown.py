"""Break the failing setup endpoints of one scene down stage by stage.

usage: python3 signoff/path_breakdown.py CONFIG RUN JUDGE --mode MODE [--corner slow] [--threads 2]
       python3 signoff/path_breakdown.py CONFIG RUN JUDGE --mode MODE --table TSV   (format only)
"""

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from delphinium_eco import config as eco_config  # noqa: E402

SCRIPT = os.path.join(ROOT, "signoff", "path_breakdown.tcl")


class BreakdownError(Exception):
    pass


def tcl_word(text):
    return "{" + str(text) + "}"


def tcl_list(items):
    return "[list " + " ".join(tcl_word(item) for item in items) + "]"


def write_setup(path, config, mode, corner, run):
    odb = os.path.join(run, "result.odb")
    spef = os.path.join(run, "spef", corner.name + ".spef")
    for name in [odb, spef, *config.design.lef, *corner.liberty, *mode.sdc]:
        if not os.path.isfile(name):
            raise BreakdownError(f"{name}: file not found")
    variables = " ".join(f"{tcl_word(key)} {tcl_word(value)}" for key, value in mode.vars.items())
    lines = [
        "namespace eval ::breakdown {}",
        f"set ::breakdown::mode {tcl_word(mode.name)}",
        f"set ::breakdown::corner {tcl_word(corner.name)}",
        f"set ::breakdown::odb {tcl_word(os.path.abspath(odb))}",
        f"set ::breakdown::lefs {tcl_list(config.design.lef)}",
        f"set ::breakdown::libs {tcl_list(corner.liberty)}",
        f"set ::breakdown::spef {tcl_word(os.path.abspath(spef))}",
        f"set ::breakdown::sdc {tcl_list(os.path.abspath(name) for name in mode.sdc)}",
        f"set ::breakdown::vars [dict create {variables}]",
        f"set ::breakdown::root {tcl_word(os.path.dirname(os.path.abspath(mode.sdc[0])))}",
        f"set ::breakdown::allowed {tcl_list(config.cells.allowed)}",
        f"set ::breakdown::dont_use {tcl_list(config.cells.dont_use)}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_timer(setup, table, threads, log):
    environment = dict(os.environ, BREAKDOWN_SETUP=setup, BREAKDOWN_TABLE=table, TMPDIR="/tmp")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", SCRIPT]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0 or not os.path.isfile(table):
        errors = [line.strip() for line in open(log, errors="replace") if "Error" in line]
        raise BreakdownError(f"openroad exited with status {status} ({log}): {' '.join(errors[-2:])}")


def read_table(path):
    rows = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[-1].startswith("# end "):
        raise BreakdownError(f"{path}: no end line, the table is not complete")
    count = int(lines[-1].split()[2])
    for line in lines[:-1]:
        rows.append(line.split("\t"))
    if len(rows) != count:
        raise BreakdownError(f"{path}: {len(rows)} rows, the end line says {count}")
    return rows


# sign-off's own worst slack per setup endpoint, from the scene whose role is the corner's
def signoff_slacks(stage_folder, mode, role):
    timing = os.path.join(stage_folder, "timing", mode)
    if not os.path.isdir(timing):
        raise BreakdownError(f"{timing}: not found")
    for corner in sorted(os.listdir(timing)):
        session = os.path.join(timing, corner, "sta.tcl")
        if not os.path.isfile(session) or f'"SIGNOFF_ROLE" "{role}"' not in open(session).read():
            continue
        facts = os.path.join(timing, corner, "sta.tsv")
        if not os.path.isfile(facts):
            raise BreakdownError(f"{facts}: not found")
        slacks = {}
        for line in open(facts):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                value = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
        if not slacks:
            raise BreakdownError(f"{facts}: no setup slack")
        return corner, slacks
    raise BreakdownError(f"{timing}: no scene with role {role}")


def tns_figures(path, mode, corner):
    if not os.path.isfile(path):
        raise BreakdownError(f"{path}: not found")
    for line in open(path):
        fields = line.split()
        if fields[:3] == [mode, corner, "setup"] and len(fields) >= 6:
            return float(fields[3]) * 1000.0, float(fields[4]) * 1000.0, int(fields[5])
    raise BreakdownError(f"{path}: no setup line for {mode} {corner}")


def vt(master):
    return master.rsplit("_", 1)[-1] if "_ASAP7_" in master else "-"


def analyse(rows):
    endpoints = []
    data = {}
    trials = {}
    families = {}
    joint = None
    joint_scene = None
    kept = []
    scene = None
    for row in rows:
        kind = row[0]
        if kind == "scene":
            scene = (float(row[3]), float(row[4]))
        elif kind == "endpoint":
            endpoints.append(row[1])
            data[row[1]] = dict(slack=float(row[2]), arrival=float(row[3]), launch=float(row[4]),
                                start=row[5], stages=[], required={}, slew_costs={}, capture=None)
        elif kind == "required":
            data[row[1]]["required"][row[2]] = data[row[1]]["required"].get(row[2], 0.0) + float(row[3])
        elif kind == "stage":
            (endpoint, index, instance, master, input_pin, output_pin, edge, fanout, cap, cell_delay,
             wire_delay, out_slew, in_slew, load, load_edge, length, distance, x, y, wire_cap) = row[1:21]
            data[endpoint]["stages"].append(dict(
                index=int(index), instance=instance, master=master, output=output_pin, fanout=int(fanout),
                cap=float(cap), cell=float(cell_delay), wire=float(wire_delay), out_slew=float(out_slew),
                in_slew=float(in_slew), load=load, length=float(length), distance=float(distance),
                x=float(x), y=float(y), wire_cap=None if wire_cap == "-" else float(wire_cap)))
        elif kind == "capture":
            data[row[1]]["capture"] = (row[2], row[3])
        elif kind == "family":
            families[row[1]] = row[2]
        elif kind == "trial":
            values = [float(value) for value in row[4:]]
            if len(values) != len(endpoints):
                raise BreakdownError(f"trial of {row[1]} has {len(values)} slacks for {len(endpoints)} endpoints")
            trials.setdefault(row[1], []).append((row[3], values))
        elif kind == "joint":
            joint = [float(value) for value in row[2:]]
        elif kind == "joint_scene":
            joint_scene = (float(row[1]), float(row[2]))
        elif kind == "kept":
            kept.append(row[1:4])
        elif kind == "slew_cost":
            data[row[1]]["slew_costs"][row[2]] = float(row[3])
        elif kind == "slew_cost_path":
            data[row[1]]["slew_cost_path"] = float(row[2])
        else:
            raise BreakdownError(f"unknown row kind {kind}")
    if scene is None or not endpoints or joint is None or joint_scene is None:
        raise BreakdownError("the table lacks its scene, endpoint or joint rows")
    for endpoint in endpoints:
        if not data[endpoint]["stages"] or "slew_cost_path" not in data[endpoint]:
            raise BreakdownError(f"{endpoint}: no stages or no slew cost")
    return scene, endpoints, data, trials, families, joint, joint_scene, kept


def best_gain(trials, instance, slacks, column):
    best = (None, 0.0)
    for master, values in trials.get(instance, []):
        gain = values[column] - slacks[column]
        if gain > best[1]:
            best = (master, gain)
    return best


def best_tns_gain(trials, instance, slacks):
    base = sum(min(slack, 0.0) for slack in slacks)
    best = (None, 0.0)
    for master, values in trials.get(instance, []):
        gain = sum(min(value, 0.0) for value in values) - base
        if gain > best[1]:
            best = (master, gain)
    return best


def short(name, width):
    return name if len(name) <= width else name[:width - 1] + "~"


def report(args, rows, start_slacks, signoff_corner, signoff, tns):
    scene, endpoints, data, trials, families, joint, joint_scene, kept = analyse(rows)
    slacks = [data[endpoint]["slack"] for endpoint in endpoints]
    failures = []

    # held against sign-off
    for endpoint, slack in zip(endpoints, slacks):
        theirs = signoff.get(endpoint)
        if theirs is None:
            failures.append(f"{endpoint}: sign-off has no setup slack")
        elif abs(theirs - slack) > 1.0:
            failures.append(f"{endpoint}: slack {slack:.3f} ps, sign-off {theirs:.3f} ps")
    theirs_failing = sorted(name for name, value in signoff.items() if value < 0)
    if theirs_failing != sorted(endpoints):
        failures.append(f"sign-off fails {len(theirs_failing)} endpoints, the breakdown {len(endpoints)}")
    worst, total, count = tns
    if abs(worst - scene[0]) > 1.0 or abs(total - scene[1]) > 1.0 or count != len(endpoints):
        failures.append(f"tns script {worst:.3f} / {total:.3f} ps / {count}, breakdown "
                        f"{scene[0]:.3f} / {scene[1]:.3f} ps / {len(endpoints)}")

    users = {}
    for endpoint in endpoints:
        for stage in data[endpoint]["stages"]:
            users.setdefault(stage["instance"], set()).add(endpoint)

    print(f"scene {args.mode}/{args.corner}: WNS {scene[0]:.3f} ps, TNS {scene[1]:.3f} ps, "
          f"{len(endpoints)} failing endpoints (sign-off {signoff_corner})")
    print()
    header = ("endpoint", "start", "slack", "sign-off", "stages", "SL/L/R", "clock", "cell", "wire",
              "dslew", "slew", "alone", "sum", "shared", "wire_um", "detour")
    print("%-34s %7s %7s %8s %6s %8s %6s %6s %5s %6s %5s %5s %6s %6s %7s %6s" % header)
    summary = []
    for column, endpoint in enumerate(endpoints):
        item = data[endpoint]
        stages = item["stages"]
        cell = sum(stage["cell"] for stage in stages)
        wire = sum(stage["wire"] for stage in stages)
        degradation = sum(max(stage["in_slew"] - stage["out_slew"], 0.0) for stage in stages)
        counts = {"SL": 0, "L": 0, "R": 0}
        for stage in stages:
            if vt(stage["master"]) in counts:
                counts[vt(stage["master"])] += 1
        gains = [best_gain(trials, stage["instance"], slacks, column)[1] for stage in stages]
        capture = item["capture"][0] if item["capture"] else None
        if capture:
            gains.append(best_gain(trials, capture, slacks, column)[1])
        shared = sum(1 for stage in stages if len(users[stage["instance"]]) > 1)
        length = sum(stage["length"] for stage in stages)
        hops = sum(stage["distance"] for stage in stages)
        first, last = stages[0], stages[-1]
        direct = abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])
        required = item["required"]
        capture_latency = required.get("clock network delay (propagated)", 0.0)
        crpr = required.get("clock reconvergence pessimism", 0.0)
        clock = item["launch"] - capture_latency - crpr
        start = start_slacks.get(endpoint)
        print("%-34s %7s %7.1f %8.1f %6d %8s %6.1f %6.1f %5.1f %6.1f %5.2f %5.1f %6.1f %3d/%-2d %7.1f %6s" % (
            short(endpoint, 34), "-" if start is None else "%.1f" % start, item["slack"],
            signoff.get(endpoint, float("nan")), len(stages), "%d/%d/%d" % (counts["SL"], counts["L"], counts["R"]),
            clock, cell, wire, degradation, item["slew_cost_path"], max(gains), sum(gains), shared, len(stages),
            length, "%.1f" % (hops / direct) if direct > 0 else "-"))
        summary.append(dict(endpoint=endpoint, cell=cell, wire=wire, clock=clock, gains=sum(gains),
                            slew=item["slew_cost_path"], length=length, hops=hops, direct=direct,
                            stages=len(stages)))
    print()
    print("columns in ps and um: start and slack are the start's and the result's slack, clock is the launch")
    print("latency less capture latency and pessimism removal, cell and wire sum the path's delays, dslew sums")
    print("input slew beyond the driver's output slew and slew its cost at the endpoint, alone is the best")
    print("single master change and sum the sum of every cell's best alone, shared counts stages on another")
    print("failing path, wire_um sums routed net length and detour is cell-to-cell distance over the")
    print("straight distance from launch to the last stage")

    # per stage of the worst path
    worst_endpoint = endpoints[min(range(len(endpoints)), key=lambda column: slacks[column])]
    column = endpoints.index(worst_endpoint)
    print()
    print(f"worst path, to {worst_endpoint}")
    print("%3s %-30s %-22s %3s %6s %6s %5s %6s %6s %5s %6s %6s %-22s %6s %6s %3s" % (
        "#", "instance", "master", "fo", "cap", "cell", "wire", "slew", "dslew", "cost", "net_um",
        "hop_um", "fastest alone", "gain", "tns", "eps"))
    for stage in data[worst_endpoint]["stages"]:
        master, gain = best_gain(trials, stage["instance"], slacks, column)
        tns_master, tns_gain = best_tns_gain(trials, stage["instance"], slacks)
        cost = data[worst_endpoint]["slew_costs"].get(stage["load"], 0.0)
        print("%3d %-30s %-22s %3d %6.2f %6.1f %5.1f %6.1f %6.2f %5.2f %6.1f %6.1f %-22s %6.1f %6.1f %3d" % (
            stage["index"], short(stage["instance"], 30), stage["master"], stage["fanout"], stage["cap"],
            stage["cell"], stage["wire"], stage["out_slew"], stage["in_slew"] - stage["out_slew"], cost,
            stage["length"], stage["distance"], master or "-", gain, tns_gain, len(users[stage["instance"]])))
    capture = data[worst_endpoint]["capture"]
    if capture:
        master, gain = best_gain(trials, capture[0], slacks, column)
        setup = data[worst_endpoint]["required"].get("library setup time", 0.0)
        print("    %-30s %-22s setup %.1f ps, fastest alone %s, gain %.1f ps" % (
            short(capture[0], 30), capture[1], -setup, master or "-", gain))

    # the whole set
    instances = sorted(users)
    shared = [name for name in instances if len(users[name]) > 1]
    failing_total = sum(min(slack, 0.0) for slack in slacks)
    alone_total = sum(best_tns_gain(trials, name, slacks)[1] for name in instances)
    joint_total = sum(min(slack, 0.0) for slack in joint)
    print()
    print(f"cells on the failing paths: {len(instances)}, {len(shared)} of them on more than one "
          f"(at most {max(len(users[name]) for name in instances)} paths)")
    captures = sorted({data[endpoint]["capture"][0] for endpoint in endpoints if data[endpoint]["capture"]})
    capture_total = sum(best_tns_gain(trials, name, slacks)[1] for name in captures if name not in users)
    print(f"failing TNS {failing_total:.1f} ps; sum over cells of the best alone TNS gain {alone_total:.1f} ps, "
          f"and {capture_total:.1f} ps over the {len(captures)} capturing cells")
    print(f"greedy joint pass: {len(kept)} cells changed, failing endpoints' TNS {joint_total:.1f} ps, "
          f"scene WNS {joint_scene[0]:.1f} ps, TNS {joint_scene[1]:.1f} ps")
    for instance, before, after in kept:
        print(f"  {instance} {before} -> {after}")
    untried = [name for name in instances if families.get(name) in (None, "none", "0")]
    if untried:
        print(f"cells with no other allowed master: {len(untried)}")

    if failures:
        for failure in failures:
            print("MISMATCH " + failure)
        raise BreakdownError(f"{len(failures)} figures differ from sign-off's by more than 1 ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("run")
    parser.add_argument("judge")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", default=None, help="corner name, the slow-role corner when left out")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--table", default=None, help="format this table instead of timing again")
    parser.add_argument("--keep", default=None, help="write the timer's table here")
    args = parser.parse_args()

    try:
        config = eco_config.load(args.config)
        mode = config.mode(args.mode)
        corners = [corner for corner in config.corners
                   if (corner.name == args.corner if args.corner else corner.role == "slow")]
        if len(corners) != 1:
            raise BreakdownError(f"{args.config}: no single corner {args.corner or 'of role slow'}")
        corner = corners[0]
        args.corner = corner.name
        signoff_corner, signoff = signoff_slacks(os.path.join(args.judge, "result"), mode.name, corner.role)
        _, start = signoff_slacks(os.path.join(args.judge, "start"), mode.name, corner.role)
        tns = tns_figures(os.path.join(args.judge, "result.tns"), mode.name, signoff_corner)
        if args.table:
            rows = read_table(args.table)
        else:
            with tempfile.TemporaryDirectory() as folder:
                setup = os.path.join(folder, "setup.tcl")
                table = args.keep or os.path.join(folder, "table.tsv")
                write_setup(setup, config, mode, corner, args.run)
                run_timer(setup, table, args.threads, os.path.join(folder, "openroad.log") if not args.keep
                          else args.keep + ".log")
                rows = read_table(table)
        report(args, rows, start, signoff_corner, signoff, tns)
    except (BreakdownError, eco_config.InputError) as error:
        lines = error.lines() if isinstance(error, eco_config.InputError) else [str(error)]
        for line in lines:
            print("path_breakdown: error: " + line, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
