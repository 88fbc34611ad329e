"""Promise against routing: the worst path of each failing slow-corner setup endpoint, read before a
commit's routing and again after its recheck, and the change of total negative slack split by cause."""

import json
import re

ENDPOINTS_PER_SCENE = 200
CAUSES = ("launch_clock", "capture", "edited_cells", "other_cells", "rerouted_wires", "other_wires",
          "path_changed", "new_endpoints", "beyond_limit")

_POINT = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(")
_ARRIVAL = re.compile(r"^\s*(-?[0-9.]+)\s+data arrival time$")
_SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)$")
_EDGE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)$")
_LATENCY = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay")
_CAPTURE_PIN = re.compile(r"^\s*(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(")
_LABEL = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock reconvergence pessimism|library setup time|"
                    r"output external delay)$")
_REQUIRED = re.compile(r"^\s*(-?[0-9.]+)\s+data required time$")


class UnreadPath(ValueError):
    pass


def parse_path(json_text, full_text, time_unit):
    """One path from the timer's JSON report (pins, instances, nets) and its full report (times).

    The JSON report prints arrivals to three digits, 1 ps at a nanosecond, so every time is taken
    from the full report instead. Returns None where the report holds no path.
    """
    checks = json.loads(json_text[json_text.index("{"):]).get("checks", []) if "{" in json_text else []
    if not checks:
        return None

    # one path a path group, in the same order in both reports, and the worst is the one read
    blocks = re.split(r"(?m)^(?=Startpoint: )", full_text)[1:]
    if len(blocks) != len(checks):
        raise UnreadPath("the JSON report holds %d paths and the full report %d" % (len(checks), len(blocks)))
    slacks = []
    for block in blocks:
        found = [float(match.group(1)) for match in map(_SLACK.match, block.splitlines()) if match]
        if not found:
            raise UnreadPath("no slack in the report of %s" % (checks[0].get("endpoint") or "a path"))
        slacks.append(found[-1])
    worst = min(range(len(checks)), key=lambda index: slacks[index])
    check = checks[worst]
    full_text = blocks[worst]
    source = check.get("source_path") or []
    clock = check.get("source_clock_path") or []

    times = []
    slack = None
    edge = capture = None
    crpr = margin = 0.0
    section = "arrival"
    for line in full_text.splitlines():
        if section == "arrival":
            if _ARRIVAL.match(line):
                section = "required"
                continue
            match = _POINT.match(line)
            if match:
                times.append((match.group(3), float(match.group(2)) * time_unit))
        elif section == "required":
            if _REQUIRED.match(line):
                section = "slack"
                continue
            match = _EDGE.match(line)
            if match and edge is None:
                edge = float(match.group(2))
                continue
            # the capturing pin's line already holds the pessimism removal, so the latency line wins
            match = _LATENCY.match(line)
            if match and edge is not None:
                capture = float(match.group(2)) - edge
                continue
            match = _CAPTURE_PIN.match(line)
            if match and edge is not None:
                if capture is None:
                    capture = float(match.group(1)) - edge - crpr
                continue
            match = _LABEL.match(line)
            if match:
                value = float(match.group(1))
                if match.group(3) == "clock reconvergence pessimism":
                    crpr = value
                else:
                    margin = -value
        else:
            match = _SLACK.match(line)
            if match:
                slack = float(match.group(1)) * time_unit
    if slack is None:
        raise UnreadPath("no slack in the report of %s" % (source[-1]["pin"] if source else "a path"))

    # the JSON points in order, each matched to the next line of the full report with its pin
    points = []
    position = 0
    launch = float(clock[-1]["arrival"]) if clock else 0.0
    for index, point in enumerate(source):
        while position < len(times) and times[position][0] != point["pin"]:
            if clock and times[position][0] == clock[-1]["pin"]:
                launch = times[position][1]
            position += 1
        if position == len(times):
            raise UnreadPath("pin %s of the JSON report is not in the full report" % point["pin"])
        net = point.get("net")
        if net is None:
            # a port point carries no net, so it takes its neighbour's
            neighbour = source[index + 1] if index == 0 and len(source) > 1 else source[index - 1]
            net = neighbour.get("net", "")
        points.append((point["pin"], point.get("instance", ""), net, times[position][1]))
        position += 1
    return {
        "slack": slack,
        "launch": launch,
        "capture": (capture or 0.0) * time_unit,
        "margin": margin * time_unit,
        "crpr": crpr * time_unit,
        "points": points,
    }


def capture(session, scenes, endpoints=None, limit=ENDPOINTS_PER_SCENE):
    """Paths per scene for the given endpoints, or for the failing ones up to the limit, with the
    scene's own total negative slack under the key None."""
    paths = {}
    for scene in scenes:
        failing = session.endpoints(scene, "max", 0.0)
        pins = endpoints.get(scene, ()) if endpoints is not None else [row[0] for row in failing[:limit]]
        table = session.setup_paths(scene, list(pins))
        table[None] = sum(row[1] for row in failing)
        table[""] = frozenset(row[0] for row in failing)
        paths[scene] = table
    return paths


def stage_changes(before, after, edited, rerouted):
    """Slack change of one endpoint split by cause, in seconds (a loss is negative)."""
    change = dict.fromkeys(CAUSES, 0.0)
    total = after["slack"] - before["slack"]
    if [point[0] for point in before["points"]] != [point[0] for point in after["points"]]:
        change["path_changed"] = total
        return change

    # arrival increments, each booked to the cell or wire arc that ends at its pin
    change["launch_clock"] = -(after["launch"] - before["launch"])
    previous_before, previous_after = before["launch"], after["launch"]
    for index, (old, new) in enumerate(zip(before["points"], after["points"])):
        instance, net = old[1], old[2]
        delta = -((new[3] - previous_after) - (old[3] - previous_before))
        previous_before, previous_after = old[3], new[3]
        # a wire arc ends on a load of the net that the previous point drives
        if index > 0 and before["points"][index - 1][2] == net:
            change["rerouted_wires" if net in rerouted else "other_wires"] += delta
        else:
            change["edited_cells" if instance in edited else "other_cells"] += delta
    change["capture"] = total - sum(change.values())
    return change


def compare(before, after, edited, rerouted):
    """Per scene: TNS before and after routing, endpoint counts and the change split by cause (ns)."""
    table = {}
    for scene in before:
        old_paths = {pin: path for pin, path in before[scene].items() if pin}
        new_paths = {pin: path for pin, path in after.get(scene, {}).items() if pin}
        failing_before = before[scene].get("", frozenset())
        causes = dict.fromkeys(CAUSES, 0.0)
        for pin in set(old_paths) | set(new_paths):
            old, new = old_paths.get(pin), new_paths.get(pin)
            contribution = (min(new["slack"], 0.0) if new else 0.0) - (min(old["slack"], 0.0) if old else 0.0)
            if old is None:
                # one that failed past the limit before routing is left to the remainder
                if pin not in failing_before:
                    causes["new_endpoints"] += contribution
                continue
            if new is None:
                causes["path_changed"] += contribution
                continue
            total = new["slack"] - old["slack"]
            if contribution == 0.0 or total == 0.0:
                continue
            # an endpoint that crosses zero counts only its part below it, shared out alike
            share = contribution / total
            for cause, value in stage_changes(old, new, edited, rerouted).items():
                causes[cause] += value * share
        tns_before = before[scene].get(None, sum(min(path["slack"], 0.0) for path in old_paths.values()))
        tns_after = after.get(scene, {}).get(None, sum(min(path["slack"], 0.0) for path in new_paths.values()))
        causes["beyond_limit"] = (tns_after - tns_before) - sum(causes.values())
        table[scene] = {
            "endpoints_before": sum(1 for path in old_paths.values() if path["slack"] < 0.0),
            "endpoints_after": sum(1 for path in new_paths.values() if path["slack"] < 0.0),
            "tns_before_ns": tns_before * 1e9,
            "tns_after_ns": tns_after * 1e9,
            "change_ns": {cause: value * 1e9 for cause, value in causes.items()},
        }
    return table


def line(scene, row):
    parts = ", ".join("%s %+.1f" % (cause, value * 1e3) for cause, value in row["change_ns"].items()
                      if abs(value) >= 5e-5)
    return "%s: TNS %.4f ns before routing, %.4f after (%s ps)" % (
        scene, row["tns_before_ns"], row["tns_after_ns"], parts or "no change")


def plain(paths):
    """Paths as JSON takes them, with the scene's TNS and failing set under named keys."""
    result = {}
    for scene, table in paths.items():
        result[scene] = {"tns": table.get(None), "failing": sorted(table.get("", ())),
                         "paths": {pin: path for pin, path in table.items() if pin}}
    return result
