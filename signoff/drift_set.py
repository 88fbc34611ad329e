#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from delphinium_eco import changes  # noqa: E402

WINDOW_PS = 20.0
SHARE = 0.15
KINDS = ("signal", "clock", "port", "macro", "supply", "floating")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Refused(Exception):
    pass


def read_table(path, header):
    """Rows of a table written by endpoint_slacks.tcl, and the words after '# end N' on its last line."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Refused(f"{path}: cannot read the table ({error.strerror})") from None
    if not lines or lines[0].split("\t") != list(header):
        raise Refused(f"{path}:1: the header is not {' '.join(header)}")
    match = re.fullmatch(r"# end (\d+)((?: \S+)*)", lines[-1]) if len(lines) > 1 else None
    if not match:
        raise Refused(f"{path}: no '# end' line, so the table was cut off")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields[:-1]):
            raise Refused(f"{path}:{number}: cannot parse the line: {line}")
        rows.append((number, fields))
    if int(match[1]) != len(rows):
        raise Refused(f"{path}: the table has {len(rows)} rows and its last line counts {match[1]}")
    return rows, match[2].split()


def scenes_of(folder):
    """{MODE/CORNER: (paths table, nets table)} of a folder that endpoint_slacks.tcl wrote with paths."""
    folder = Path(folder)
    found = {}
    for table in sorted(folder.glob("*/*.tsv")):
        name = table.name
        if name.endswith((".paths.tsv", ".nets.tsv")):
            continue
        scene = f"{table.parent.name}/{name[:-4]}"
        paths, nets = table.with_suffix(".paths.tsv"), table.with_suffix(".nets.tsv")
        for needed in (paths, nets):
            if not needed.is_file():
                raise Refused(f"{needed}: missing, so {scene} was timed without PATH_SLACK_PS")
        found[scene] = (paths, nets)
    if not found:
        raise Refused(f"{folder}: holds no scene table")
    return found


def net_kinds(scenes):
    """{net: kinds seen over the scenes}."""
    kinds = {}
    for scene, (_, table) in scenes.items():
        rows, _ = read_table(table, ("net", "kind"))
        for number, (net, kind) in rows:
            if kind not in KINDS:
                raise Refused(f"{table}:{number}: unknown net kind {kind}")
            kinds.setdefault(net, set()).add(kind)
    return kinds


def near_endpoints(scenes, window_ps):
    """{endpoint: (worst slack in ps, nets of its worst paths)} for every endpoint below the window."""
    found = {}
    for scene, (table, _) in scenes.items():
        rows, footer = read_table(table, ("check", "endpoint", "slack_ns", "nets"))
        if len(footer) != 2 or footer[0] != "below_ps" or not NUMBER.fullmatch(footer[1]):
            raise Refused(f"{table}: the last line does not give the slack limit of the paths")
        if float(footer[1]) < window_ps:
            raise Refused(f"{table}: paths were written below {footer[1]} ps only, short of the {window_ps:g} ps window")
        for number, (check, endpoint, slack, nets) in rows:
            if check not in ("setup", "hold") or not NUMBER.fullmatch(slack):
                raise Refused(f"{table}:{number}: cannot parse the line: {check} {endpoint} {slack}")
            value = float(slack) * 1000.0
            if value >= window_ps:
                continue
            worst, names = found.get(endpoint, (math.inf, set()))
            found[endpoint] = (min(worst, value), names | set(nets.split()))
    return found


def choose(kinds, endpoints, share):
    """Nets of the worst endpoints first, whole endpoints only, up to share of the signal nets."""
    for endpoint, (_, nets) in sorted(endpoints.items()):
        unknown = sorted(nets - kinds.keys())
        if unknown:
            raise Refused(f"endpoint {endpoint}: net {unknown[0]} of its path is not in the net tables")
    signal = {net for net, seen in kinds.items() if seen == {"signal"}}
    cap = int(share * len(signal))
    chosen = set()
    taken = []
    for endpoint in sorted(endpoints, key=lambda name: (endpoints[name][0], name)):
        added = chosen | (endpoints[endpoint][1] & signal)
        if len(added) > cap:
            break
        chosen = added
        taken.append(endpoint)
    return sorted(chosen), taken, len(signal), cap


def database_header(odb):
    """Design name and database units of the start, read by openroad."""
    script = 'read_db $::env(DRIFT_ODB)\nset block [ord::get_db_block]\nputs "DESIGN [$block getName] [$block getDbUnitsPerMicron]"\n'
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as source:
        source.write(script)
        source.flush()
        try:
            done = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", source.name],
                                  env={**os.environ, "DRIFT_ODB": str(odb)},
                                  capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Refused(f"{odb}: openroad did not read the database ({error})") from None
    match = re.search(r"^DESIGN (\S+) (\d+)$", done.stdout, re.MULTILINE)
    if done.returncode or not match:
        raise Refused(f"{odb}: openroad did not read the database: {(done.stdout + done.stderr).strip()[-300:]}")
    return match[1], int(match[2])


def write(path, design, dbu, nets):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    changes.write_change_list(path, [], design, dbu, commits=1, rerouted={1: nets})

    # the tool reads the list back before it reroutes, so the same reader checks it here
    try:
        written = changes.read_change_list(str(path))
    except changes.ChangeListError as error:
        raise Refused(f"the written list does not read back: {error}") from None
    if written.edits or len(written.commits) != 1 or sorted(written.rerouted.get(1, [])) != nets:
        raise Refused(f"{path}: the list reads back with other edits, commits or nets than were written")
    if (written.design, written.dbu) != (design, dbu):
        raise Refused(f"{path}: the list reads back for {written.design} at {written.dbu} dbu")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="drift_set.py", description="write the reroute-only change list of the drift measurement")
    parser.add_argument("--slacks", required=True, metavar="DIR", help="the start's endpoint_slacks.tcl output, timed with PATH_SLACK_PS")
    parser.add_argument("--odb", help="the start database, for the design name and database units")
    parser.add_argument("--design", help="design name, instead of --odb")
    parser.add_argument("--dbu", type=int, help="database units per micron, instead of --odb")
    parser.add_argument("--window-ps", type=float, default=WINDOW_PS, help=f"endpoints below this slack are chosen (default {WINDOW_PS})")
    parser.add_argument("--share", type=float, default=SHARE, help=f"cap as a share of the signal nets (default {SHARE})")
    parser.add_argument("--out", required=True, metavar="FILE")
    args = parser.parse_args(argv)
    if bool(args.odb) == bool(args.design and args.dbu):
        parser.error("give either --odb or both --design and --dbu")
    if not 0 < args.share <= 1:
        parser.error("--share must lie in (0, 1]")

    try:
        scenes = scenes_of(args.slacks)
        kinds = net_kinds(scenes)
        endpoints = near_endpoints(scenes, args.window_ps)
        if not endpoints:
            raise Refused(f"{args.slacks}: no endpoint lies below {args.window_ps} ps in any scene")
        nets, taken, signal, cap = choose(kinds, endpoints, args.share)
        if not nets:
            raise Refused(f"the worst endpoint alone needs more than the cap of {cap} nets")
        design, dbu = database_header(args.odb) if args.odb else (args.design, args.dbu)
        write(args.out, design, dbu, nets)
    except Refused as error:
        print(f"DRIFT SET ERROR: {error}", file=sys.stderr)
        return 1

    print(f"scenes {len(scenes)}: {', '.join(scenes)}")
    print(f"endpoints below {args.window_ps:g} ps: {len(endpoints)}, taken worst first: {len(taken)}")
    print(f"signal nets {signal}, cap {cap} ({args.share:.0%}), chosen {len(nets)}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
