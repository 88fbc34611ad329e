#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

STAGES = ("start", "reference", "result")
EXCUSING = ("protected", "constraint", "no_site", "no_setup_room")
# margins.setup_ps where the run configuration leaves it out
SETUP_MARGIN_PS = 5.0
SITE_FAILURES = ("no_site", "no_site_or_room")
TNS_SHARE = 0.30
AREA_SHARE = 1.03
MATCH_NS = 0.001
ROUNDING_NS = 1e-5
SIGNIFICANT = 5
KEEP = ["logic", "pins", "outline"]

# signoff item kind, tool report kind, report file of the violators
BAR1_KINDS = (("hold", "hold", None), ("slew", "slew", "max_slew.rpt"), ("capacitance", "cap", "max_capacitance.rpt"))
HOLD_ITEMS = ("hold", "output_hold")
SETUP_ITEMS = ("setup", "output_setup")
LOGIC_CHECKS = ("equiv", "frozen")
# markers of the stock rules are left unjudged by signoff's deck and show only in drc_stock_markers
MARKER_FIGURES = ("router_violations", "drc_violations", "drc_stock_markers")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unjudged(Exception):
    pass


def read_json(path, what):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise Unjudged(f"{path}: cannot read the {what} ({error.strerror})") from None
    except ValueError as error:
        raise Unjudged(f"{path}: the {what} is not JSON ({error})") from None


# tns script output

TNS_HEAD = re.compile(r"mode\s+corner\s+check\s+wns_ns\s+tns_ns\s+failing\s+signoff_ns")
TNS_ROW = re.compile(rf"([\w.-]+)\s+([\w.-]+)\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})\s+(\d+)\s+(?:{NUMBER}|none)")
# sta prints its license ahead of the script's own output
TNS_MODES = re.compile(r"[\w.-]+ has \d+ failing endpoints that [\w.-]+ lacks:( .*)?")
SPLASH = re.compile(r"|OpenSTA \d.*|License GPL.*|This is free software.*|under certain conditions.*|This program comes with ABSOLUTELY NO WARRANTY.*")


def parse_tns(path):
    """{scene: {check: (wns, tns)}} in ns."""
    try:
        lines = [line.strip() for line in Path(path).read_text().splitlines()]
    except OSError as error:
        raise Unjudged(f"{path}: cannot read the tns output ({error.strerror})") from None
    while lines and not lines[-1]:
        lines.pop()
    if not lines or lines[-1] not in ("TNS PASS", "TNS FAIL"):
        raise Unjudged(f"{path}: the tns output ends without TNS PASS or TNS FAIL, so the script was cut off or crashed")
    heads = [number for number, line in enumerate(lines) if TNS_HEAD.fullmatch(line)]
    if len(heads) != 1:
        raise Unjudged(f"{path}: the tns output has {len(heads)} header lines, not one")
    if lines[-1] == "TNS FAIL":
        complaints = [line for line in lines[heads[0] + 1:-1] if not TNS_ROW.fullmatch(line)]
        raise Unjudged(f"{path}: the tns script failed: {'; '.join(complaints) or 'it gave no reason'}")
    for number, line in enumerate(lines[:heads[0]], 1):
        if not SPLASH.fullmatch(line):
            raise Unjudged(f"{path}:{number}: cannot parse the tns output line: {line}")
    found = {}
    for number, line in enumerate(lines[heads[0] + 1:-1], heads[0] + 2):
        if TNS_MODES.fullmatch(line):
            continue
        match = TNS_ROW.fullmatch(line)
        if not match:
            raise Unjudged(f"{path}:{number}: cannot parse the tns output line: {line}")
        checks = found.setdefault(f"{match[1]}/{match[2]}", {})
        if match[3] in checks:
            raise Unjudged(f"{path}:{number}: {match[1]}/{match[2]} {match[3]} is given twice")
        checks[match[3]] = (float(match[4]), float(match[5]))
    if not found:
        raise Unjudged(f"{path}: the tns output names no scene")
    return found


# signoff report of one stage

class Stage:
    def __init__(self, name, folder, tns):
        self.name = name
        self.folder = Path(folder)
        self.path = self.folder / "report.json"
        self.report = read_json(self.path, "signoff report")
        for key in ("verdict", "figures", "checks"):
            if not isinstance(self.report, dict) or key not in self.report:
                raise Unjudged(f"{self.path}: the signoff report has no {key} section")
        self.tns = parse_tns(tns)
        self.scenes = self._scenes()
        self.roles = self._roles()

    def check(self, name):
        found = self.report["checks"].get(name)
        if not isinstance(found, dict) or "status" not in found or "items" not in found:
            raise Unjudged(f"{self.path}: the signoff report has no {name} check")
        return found

    def items(self, name):
        found = {}
        for item in self.check(name)["items"]:
            if not {"name", "status", "text"} <= item.keys():
                raise Unjudged(f"{self.path}: an item of {name} lacks its name, status or text: {item}")
            if not item["name"].startswith("pending/"):
                found[item["name"]] = item
        return found

    def figure(self, name):
        value = self.report["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise Unjudged(f"{self.path}: the signoff report has no figure {name}")
        return float(value)

    def _scenes(self):
        named = {}
        for name in self.items("slack"):
            match = re.fullmatch(r"(setup|hold)/([\w.-]+)/([\w.-]+)", name)
            if match:
                named.setdefault(f"{match[2]}/{match[3]}", set()).add(match[1])
        if not named:
            raise Unjudged(f"{self.path}: the slack check names no scene")
        for scene, sides in named.items():
            if sides != {"setup", "hold"}:
                raise Unjudged(f"{self.path}: the slack check has no {({'setup', 'hold'} - sides).pop()} item for {scene}")
        return sorted(named)

    def _roles(self):
        """{corner: role}, read back from the corners check."""
        roles = {}
        for name, item in self.items("corners").items():
            if name.startswith("files/"):
                match = re.search(r"files don't suit an? (slow|typical|fast) corner", item["text"])
                if not match:
                    raise Unjudged(f"{self.path}: cannot read the role of corner {name[6:]}: {item['text']}")
                roles[name[6:]] = match[1]
        for scene in self.scenes:
            if scene.split("/")[1] not in roles:
                raise Unjudged(f"{self.path}: the corners check gives no role for the corner of {scene}")
        return roles

    def role(self, scene):
        return self.roles[scene.split("/")[1]]

    def worst(self, scene, side):
        mode, corner = scene.split("/")
        return self.figure(f"{side}_slack_{mode}_{corner}_ns")

    def count(self, kind, scene):
        """Violations of a bar-1 kind in one scene, or None where nothing limits it."""
        if kind == "hold":
            total = 0
            for prefix in HOLD_ITEMS:
                item = self.items("slack").get(f"{prefix}/{scene}")
                if item is None:
                    continue
                if item["status"] == "error":
                    raise Unjudged(f"{self.path}: {item['name']} could not run: {item['text']}")
                if item["status"] != "pass":
                    match = re.search(r"; (\d+) of \d+ endpoints miss", item["text"])
                    if not match:
                        raise Unjudged(f"{self.path}: cannot read the count of {item['name']}: {item['text']}")
                    total += int(match[1])
            return total
        item = self.items("electrical").get(f"{kind}/{scene}")
        if item is None:
            if f"neither Liberty nor the SDC limits {kind}" in self.check("electrical").get("notes", []):
                return None
            raise Unjudged(f"{self.path}: the electrical check has no {kind}/{scene} item")
        if item["status"] == "error":
            raise Unjudged(f"{self.path}: {item['name']} could not run: {item['text']}")
        match = re.match(r"(\d+) pins over", item["text"])
        if not match:
            raise Unjudged(f"{self.path}: cannot read the count of {item['name']}: {item['text']}")
        return int(match[1])

    def violators(self, kind, scene):
        """The failing pins of a bar-1 kind, from the timer's own files in the signoff folder."""
        folder = self.folder / "timing" / scene
        if kind == "hold":
            path = folder / "sta.tsv"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                raise Unjudged(f"{path}: cannot read the endpoints ({error.strerror})") from None
            found = set()
            for line in lines:
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7 or not re.fullmatch(NUMBER, fields[4]):
                    raise Unjudged(f"{path}: cannot parse the slack row: {line}")
                side, role, value, end = fields[1], fields[2], float(fields[4]), fields[5]
                if side == "min" and role not in ("removal", "clock gating hold") and value < 0:
                    found.add(end)
            return found
        path = folder / dict((one, report) for one, _, report in BAR1_KINDS)[kind]
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            raise Unjudged(f"{path}: cannot read the violators ({error.strerror})") from None
        found = set()
        for line in lines:
            match = re.fullmatch(rf"(\S+).*?\s({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*\((MET|VIOLATED)\)\s*", line)
            if match:
                if match[5] == "VIOLATED":
                    found.add(match[1])
            elif re.search(r"\d|MET|VIOLATED", line):
                raise Unjudged(f"{path}: cannot parse the line: {line}")
        return found


# tool report

def tool_config(path):
    try:
        return tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unjudged(f"{path}: cannot read the run configuration ({error})") from None


def tool_corners(path):
    config = tool_config(path)
    corners = {}
    for entry in config.get("corner", []):
        if not entry.get("name") or entry.get("role") not in ("slow", "fast"):
            raise Unjudged(f"{path}: each [[corner]] needs a name and a role of slow or fast")
        corners[entry["name"]] = entry["role"]
    if not corners:
        raise Unjudged(f"{path}: the run configuration has no [[corner]]")
    return corners


def scene_names(stage, corners):
    """{tool scene: signoff scene}. Corners of the same name pair up, and otherwise the single corner of each role."""
    signoff_corners = {scene.split("/")[1] for scene in stage.scenes}
    pairs = {}
    for name, role in corners.items():
        if name in signoff_corners:
            pairs[name] = name
            continue
        same = [corner for corner in signoff_corners if stage.roles[corner] == role]
        if len(same) != 1 or sum(other == role for other in corners.values()) != 1:
            raise Unjudged(f"the tool's corner {name} ({role}) matches no single signoff corner of that role")
        pairs[name] = same[0]
    return pairs


def tool_setup_margin(path):
    value = tool_config(path).get("margins", {}).get("setup_ps", SETUP_MARGIN_PS)
    if not finite(value):
        raise Unjudged(f"{path}: margins.setup_ps is not a number")
    return float(value)


def remaining(path, corners, stage):
    report = read_json(path, "tool report")
    if not isinstance(report, dict) or not isinstance(report.get("remaining"), list):
        raise Unjudged(f"{path}: the tool report has no remaining section")
    pairs = scene_names(stage, corners)
    rows = []
    for row in report["remaining"]:
        if not isinstance(row, dict) or not {"kind", "scene", "object", "reason"} <= row.keys():
            raise Unjudged(f"{path}: a remaining row lacks its kind, scene, object or reason: {row}")
        mode, _, corner = str(row["scene"]).partition("/")
        if corner not in pairs:
            raise Unjudged(f"{path}: the remaining row's scene {row['scene']} has no corner of the run configuration")
        rows.append(row | {"signoff_scene": f"{mode}/{pairs[corner]}"})
    return rows


# netlist of the result, for the pins that a proof names

VERILOG = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(.)", re.S)


class Netlist:
    """Ports and pin connections of a flat structural Verilog netlist."""

    def __init__(self, path):
        self.path = Path(path)
        try:
            text = self.path.read_text(errors="replace")
        except OSError as error:
            raise Unjudged(f"{path}: cannot read the result's netlist ({error.strerror})") from None
        self.tokens = []
        for match in VERILOG.finditer(text):
            escaped, constant, name, number, symbol = match.groups()
            if escaped or name:
                self.tokens.append(("name", escaped or name))
            elif constant or number:
                self.tokens.append(("number", constant or number))
            elif symbol:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.ports = set()
        self.pins = {}
        self.parent = {}
        try:
            self.read()
        except (IndexError, ValueError) as error:
            raise Unjudged(f"{path}: cannot read the result's netlist: {error}") from None

    def take(self, wanted=None):
        kind, value = self.tokens[self.position]
        if wanted is not None and value != wanted:
            raise ValueError(f"expected {wanted!r}, found {value!r}")
        self.position += 1
        return kind, value

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else ""

    def net(self):
        if self.peek() == "{":
            self.take("{")
            bits = [self.net()]
            while self.peek() == ",":
                self.take(",")
                bits.append(self.net())
            self.take("}")
            return [bit for group in bits for bit in group]
        kind, value = self.take()
        if kind == "number":
            return [None]
        if self.peek() == "[":
            self.take("[")
            value += f"[{self.take()[1]}]"
            self.take("]")
        return [value]

    def read(self):
        while self.take()[1] != "module":
            pass
        self.take()
        while self.take()[1] != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()[1]
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek() == "[":
                    self.take("[")
                    first = int(self.take()[1])
                    self.take(":")
                    last = int(self.take()[1])
                    self.take("]")
                    bits = range(first, last - 1, -1) if first >= last else range(first, last + 1)
                while True:
                    name = self.take()[1]
                    if word != "wire":
                        self.ports.update([name] if bits is None else [f"{name}[{bit}]" for bit in bits])
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                for one, other in zip(left, right):
                    if one and other:
                        self.parent[self.find(one)] = self.find(other)
            else:
                instance = self.take()[1]
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.net() if self.peek() != ")" else [None]
                    self.take(")")
                    if len(bits) == 1:
                        self.pins[f"{instance}/{pin}"] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            self.pins[f"{instance}/{pin}[{len(bits) - 1 - offset}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")

    def find(self, net):
        parent = self.parent.get(net, net)
        if parent != net:
            parent = self.parent[net] = self.find(parent)
        return parent

    def net_of(self, pin):
        """The net of an instance pin or a port, or None where it has none."""
        net = pin if pin in self.ports else self.pins.get(pin)
        return self.find(net) if net else None


# proofs of the excusing reasons

def finite(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def names(value):
    return isinstance(value, list) and bool(value) and all(isinstance(one, str) and one for one in value)


class Proofs:
    """Whether the proof of an excusing row shows what its reason claims."""

    def __init__(self, netlist_path, setup_margin_ps):
        self.netlist_path = netlist_path
        self.margin = setup_margin_ps
        self._netlist = None

    def netlist(self):
        if self._netlist is None:
            self._netlist = Netlist(self.netlist_path)
        return self._netlist

    def refusal(self, row):
        """Why the proof does not hold, or None where it does."""
        proof = row.get("proof")
        if not isinstance(proof, dict) or not proof:
            return "it gives no proof"
        check = getattr(self, row["reason"])
        return check(row, proof)

    def protected(self, row, proof):
        pins = proof.get("pins")
        if not names(pins):
            return "it names no protected pin"
        why = proof.get("why")
        unexplained = [pin for pin in pins if not isinstance(why, dict) or not isinstance(why.get(pin), str) or not why[pin]]
        if unexplained:
            return f"it gives no reason why {unexplained[0]} is protected"
        if row["object"] in pins:
            return None
        if row["kind"] == "hold":
            # the endpoint's own data pin is always a fix point, so it must be shown protected too
            return f"the endpoint {row['object']} is not among its protected pins"
        netlist = self.netlist()
        net = netlist.net_of(row["object"])
        if net is None:
            return f"{row['object']} is on no net of {netlist.path}"
        elsewhere = [pin for pin in pins if netlist.net_of(pin) != net]
        if elsewhere:
            return f"{elsewhere[0]} is not on the net of {row['object']} in {netlist.path}"
        return None

    def constraint(self, row, proof):
        if not isinstance(proof.get("constraint"), str) or not proof["constraint"]:
            return "it names no constraint"
        if row["kind"] != "hold":
            return None
        path = proof.get("path")
        if not names(path) or row["object"] not in path:
            return f"its path does not reach the endpoint {row['object']}"
        netlist = self.netlist()
        cells = [pin for pin in path if pin not in netlist.ports]
        if cells:
            return f"its path holds {cells[0]}, which is no port of {netlist.path}, so a cell lies on it"
        return None

    def room(self, point):
        pin = point.get("pin")
        room, delay, need = point.get("setup_room_ps"), point.get("slow_delay_ps"), point.get("hold_need_ps")
        if not finite(room):
            return f"point {pin} gives no setup room"
        if not isinstance(need, dict) or not need or not all(finite(value) and value > 0 for value in need.values()):
            return f"point {pin} gives no hold need"
        if not finite(delay):
            return f"point {pin} gives no slow-corner delay of a fix"
        if delay + self.margin <= room:
            return (f"at point {pin} the fix's {delay:g} ps and the {self.margin:g} ps margin fit its "
                    f"{room:g} ps of setup room")
        return None

    def site(self, point):
        pin = point.get("pin")
        radius = point.get("searched_radius_um")
        if not finite(radius):
            return f"point {pin} gives no searched radius"
        match = re.search(rf"twice ({NUMBER}|inf) um", str(point.get("bound", "")))
        if not match or not math.isfinite(float(match[1])):
            return f"point {pin} states no finite reach of its setup room"
        # the reach is printed to 0.1 um and the radius to 0.001 um
        if abs(float(match[1]) - radius) > 0.05 + 1e-6:
            return f"point {pin} searched {radius:g} um, not the {match[1]} um that its setup room reaches"
        if not isinstance(point.get("shift"), dict):
            return f"point {pin} has no record of neighbours asked to move"
        return None

    def splits(self, proof, allowed):
        trials = proof.get("splits")
        if not isinstance(trials, list):
            return "it gives no splits"
        for trial in trials:
            if not isinstance(trial, dict) or not names(trial.get("pins")) or trial.get("failure") not in allowed:
                return f"a split failed for {trial.get('failure') if isinstance(trial, dict) else trial!r}, not for {' or '.join(allowed)}"
        return None

    def no_setup_room(self, row, proof):
        points = proof.get("points")
        if not isinstance(points, list) or not points or not all(isinstance(point, dict) for point in points):
            return "it gives no insertion points"
        for point in points:
            if point.get("failure") != "setup_room":
                return f"point {point.get('pin')} failed for {point.get('failure')}, not for setup room"
            if refused := self.room(point):
                return refused
        if refused := self.splits(proof, ("setup_room",)):
            return refused
        if not isinstance(proof.get("offered_to_setup"), dict):
            return "it has no record of the offer to the setup pass"
        return None

    def no_site(self, row, proof):
        points = proof.get("points")
        if not isinstance(points, list) or not points or not all(isinstance(point, dict) for point in points):
            return "it gives no insertion points"
        if not any(point.get("failure") in SITE_FAILURES for point in points):
            return "no point failed for want of a site"
        for point in points:
            failure = point.get("failure")
            if failure in SITE_FAILURES:
                refused = self.site(point)
            elif failure == "setup_room":
                refused = self.room(point)
            else:
                refused = f"point {point.get('pin')} failed for {failure}, not for a site or setup room"
            if refused:
                return refused
        return self.splits(proof, ("setup_room",) + SITE_FAILURES)


# bar 4 comparison

def severity(item):
    """A number that grows as the item gets worse, or None where the text gives none."""
    return measure(item)[0]


def printed_unit(text):
    """One unit of the fifth significant digit, the precision of sign-off's figures."""
    value = abs(float(text))
    return 10.0 ** (math.floor(math.log10(value)) - SIGNIFICANT + 1) if value else 0.0


def measure(item):
    """The severity of an item and the error of its printed figure."""
    if item["status"] == "pass":
        return 0.0, 0.0
    text = item["text"]
    if match := re.match(rf"({NUMBER})(?: \S+)? \(at least ({NUMBER})\)", text):
        return float(match[2]) - float(match[1]), printed_unit(match[1])
    if match := re.match(rf"({NUMBER})(?: \S+)? \(at most ({NUMBER})\)", text):
        return float(match[1]) - float(match[2]), printed_unit(match[1])
    if match := re.match(r"(?:\S+: )?(\d+) ", text):
        return float(match[1]), 0.0
    groups = re.findall(r"(?:^|; )([^:;]+?)(?: and (\d+) more)?: ", text)
    if any(", " in names or more for names, more in groups):
        return float(sum(len(names.split(", ")) + int(more or 0) for names, more in groups)), 0.0
    return None, 0.0


def worse(reference, result):
    """Whether the result's item is worse than the reference's; None where the two can't be compared."""
    if result["status"] == "pass":
        return False
    if reference["status"] == "pass":
        return True
    if reference["text"] == result["text"]:
        return False
    (before, before_unit), (after, after_unit) = measure(reference), measure(result)
    if before is None or after is None:
        return None
    # figures that differ by less than their printed precision can't be told apart
    return after > before + max(before_unit, after_unit) * (1 + 1e-9) + ROUNDING_NS


def judged_elsewhere(check, name, bar1_scenes, slow_scenes):
    if check in LOGIC_CHECKS:
        return True
    parts = name.split("/")
    if len(parts) != 3:
        return False
    scene = "/".join(parts[1:])
    if check == "slack":
        return parts[0] in HOLD_ITEMS and scene in bar1_scenes or parts[0] in SETUP_ITEMS and scene in slow_scenes
    return check == "electrical" and parts[0] in ("slew", "capacitance") and scene in bar1_scenes


# the bars

class Table:
    def __init__(self):
        self.rows = []
        self.failures = []

    def add(self, bar, measure, scene, figures, limit, ok):
        if not ok:
            self.failures.append(f"{bar} {measure} {scene}".strip())
        self.rows.append([bar, measure, scene, *figures, limit, "pass" if ok else "FAIL"])

    def text(self):
        head = ["bar", "measure", "scene", *STAGES, "limit", "verdict"]
        widths = [max(len(str(row[column])) for row in [head, *self.rows]) for column in range(len(head))]
        lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [head, *self.rows]]
        return "\n".join([lines[0], "  ".join("-" * width for width in widths), *lines[1:]])


def show(value, digits=4):
    if value is None:
        return "-"
    return f"{value:.{digits}f}" if isinstance(value, float) else str(value)


def judge(stages, rows, proofs):
    table, notes = Table(), []
    start, reference, result = (stages[name] for name in STAGES)
    for stage in stages.values():
        if stage.scenes != start.scenes:
            raise Unjudged(f"{stage.path}: its scenes ({', '.join(stage.scenes)}) differ from the start's ({', '.join(start.scenes)})")

    # script against signoff
    for stage in stages.values():
        if extra := sorted(set(stage.tns) - set(stage.scenes)):
            raise Unjudged(f"the {stage.name} tns output times scenes that signoff does not: {', '.join(extra)}")
        for scene in stage.scenes:
            for side in ("setup", "hold"):
                if side not in stage.tns.get(scene, {}):
                    raise Unjudged(f"the {stage.name} tns output has no {side} line for {scene}")
                script, own = stage.tns[scene][side][0], stage.worst(scene, side)
                if abs(script - own) > MATCH_NS + ROUNDING_NS:
                    raise Unjudged(f"{stage.name} {scene} {side}: the tns script's worst slack {script:.4f} ns differs from signoff's "
                                   f"{own:.4f} ns by {1000 * abs(script - own):.2f} ps (over 1 ps)")
    notes.append("The tns script's worst setup and hold slack equal signoff's within 1 ps in every scene of every stage.")

    # bar 1
    excuses = []
    bar1 = [scene for scene in start.scenes if start.role(scene) in ("slow", "fast")]
    for kind, tool_kind, _ in BAR1_KINDS:
        for scene in bar1:
            counts = [stage.count(kind, scene) for stage in stages.values()]
            if counts[2] is None:
                table.add("1", kind, scene, ["-"] * 3, "not limited", True)
                continue
            listed = {row["object"]: row for row in rows if row["kind"] == tool_kind and row["signoff_scene"] == scene}
            ok = counts[2] == 0
            limit = "0 or excused"
            if not ok:
                failing = result.violators(kind, scene)
                if len(failing) != counts[2]:
                    raise Unjudged(f"{result.path}: {kind}/{scene} counts {counts[2]} violations, and the timing folder holds {len(failing)}")
                unexcused = []
                refusals = 0
                for pin in sorted(failing):
                    row = listed.get(pin)
                    reason = row["reason"] if row else "not listed"
                    refused = proofs.refusal(row) if reason in EXCUSING else None
                    if reason not in EXCUSING:
                        verdict = "open"
                    elif refused:
                        verdict = f"open, proof refused: {refused}"
                    else:
                        verdict = "excused"
                    if verdict != "excused":
                        unexcused.append(pin)
                    if refused:
                        refusals += 1
                    proof = json.dumps(row.get("proof", {}), sort_keys=True) if row else ""
                    excuses.append(f"{kind} {scene} {pin}: {reason} ({verdict}) {proof}".rstrip())
                ok = not unexcused
                if refusals:
                    limit += f" ({refusals} proof{'s' if refusals > 1 else ''} refused)"
            table.add("1", kind, scene, [show(count) for count in counts], limit, ok)

    # bar 2
    slow = [scene for scene in start.scenes if start.role(scene) == "slow"]
    if not slow:
        raise Unjudged(f"{start.path}: no scene is at a slow corner")
    for scene in slow:
        totals = [stage.tns[scene]["setup"][1] for stage in stages.values()]
        bound = TNS_SHARE * totals[0]
        table.add("2", "setup TNS ns", scene, [show(total) for total in totals], f">= {bound:.4f}", totals[2] >= bound - ROUNDING_NS)
        worst = [stage.worst(scene, "setup") for stage in stages.values()]
        floor = min(worst[0], 0.0)
        table.add("2", "setup WNS ns", scene, [show(value) for value in worst], f">= {floor:.4f}", worst[2] >= floor - ROUNDING_NS)

    # bar 3
    areas = [stage.figure("cell_area_um2") for stage in stages.values()]
    table.add("3", "cell area um2", "", [show(area, 2) for area in areas], f"<= {AREA_SHARE * areas[0]:.2f}", areas[2] <= AREA_SHARE * areas[0])

    # bar 4
    checks = sorted(set(reference.report["checks"]) | set(result.report["checks"]))
    worse_items = []
    for check in checks:
        if check in LOGIC_CHECKS:
            continue
        before, after = reference.items(check), result.items(check)
        failing = []
        for name in sorted(set(before) | set(after)):
            if judged_elsewhere(check, name, bar1, slow):
                continue
            if name not in after:
                worse_items.append(f"{check}:{name}: missing from the result (reference: {before[name]['status']})")
                failing.append(name)
                continue
            if after[name]["status"] == "error" or name in before and before[name]["status"] == "error":
                raise Unjudged(f"{check}:{name} could not run on the {'result' if after[name]['status'] == 'error' else 'reference'}: "
                               f"{(after if after[name]['status'] == 'error' else before)[name]['text']}")
            if name not in before:
                verdict = after[name]["status"] != "pass"
            else:
                verdict = worse(before[name], after[name])
                if verdict is None:
                    raise Unjudged(f"{check}:{name}: cannot compare the reference's '{before[name]['text']}' with the result's '{after[name]['text']}'")
            if verdict:
                worse_items.append(f"{check}:{name}: {after[name]['text']} (reference: {before[name]['text'] if name in before else 'no item'})")
                failing.append(name)
        counts = []
        for stage in stages.values():
            found = stage.report["checks"].get(check)
            if found is None:
                counts.append("-")
            else:
                counts.append(str(sum(item["status"] != "pass" for name, item in stage.items(check).items()
                                      if not judged_elsewhere(check, name, bar1, slow))))
        table.add("4", f"{check} items failing", "", counts, "<= reference, item by item", not failing)

    for name in MARKER_FIGURES:
        if name not in reference.report["figures"]:
            continue
        markers = [stage.report["figures"].get(name) for stage in stages.values()]
        if not isinstance(markers[2], (int, float)):
            raise Unjudged(f"{result.path}: the signoff report has no figure {name}, which the reference's has")
        table.add("4", name, "", [show(marker) for marker in markers], f"<= {markers[1]}", markers[2] <= markers[1])

    # logic
    logic_items = []
    for check in LOGIC_CHECKS:
        found = result.check(check)
        items = result.items(check)
        ok = found["status"] == "pass"
        if check == "frozen":
            missing = [name for name in KEEP if name not in items]
            if missing:
                raise Unjudged(f"{result.path}: the frozen check keeps no {', '.join(missing)}")
        states = [stage.report["checks"].get(check, {}).get("status", "-") for stage in stages.values()]
        table.add("logic", check, "", states, "pass", ok)
        logic_items += [f"{check}:{name}: {item['text']}" for name, item in items.items() if item["status"] != "pass"]

    return table, excuses, worse_items, logic_items, notes


def bars(args):
    corners = tool_corners(args.tool_config)
    stages = {name: Stage(name, getattr(args, name), getattr(args, f"{name}_tns")) for name in STAGES}
    rows = remaining(args.tool_report, corners, stages["result"])
    proofs = Proofs(stages["result"].folder / "layout" / "final.v", tool_setup_margin(args.tool_config))
    table, excuses, worse_items, logic_items, notes = judge(stages, rows, proofs)
    lines = [table.text(), ""]
    if excuses:
        lines += ["Bar 1 violations left in the result:", *(f"  {line}" for line in excuses), ""]
    if worse_items:
        lines += ["Bar 4 items worse than the reference:", *(f"  {line}" for line in worse_items), ""]
    if logic_items:
        lines += ["Logic items failing in the result:", *(f"  {line}" for line in logic_items), ""]
    lines += notes
    verdict = f"JUDGE FAIL: {'; '.join(table.failures)}" if table.failures else "JUDGE PASS"
    lines.append(verdict)
    print("\n".join(lines))
    return 1 if table.failures else 0


# signoff configuration of each stage

def expand(value, variables):
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", lambda match: str(variables.get(match[1] or match[2], match[0])), value)


def load_block(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unjudged(f"{path}: cannot read the signoff configuration ({error})") from None
    if "files" not in config or "odb" not in config["files"]:
        raise Unjudged(f"{path}: the signoff configuration has no files.odb of its own")
    if "frozen" in config:
        raise Unjudged(f"{path}: the signoff configuration freezes something already")
    return config


def defined(config, defines):
    """The configuration's [vars], with the command line's -D NAME=VALUE in place of the defaults."""
    variables = dict(config.get("vars", {}))
    for define in defines:
        name, equals, value = define.partition("=")
        if not equals or name not in variables:
            raise Unjudged(f"-D {define}: the signoff configuration's [vars] has no such entry")
        variables[name] = value
    return variables


def start_files(args):
    config = load_block(args.config)
    variables = {key: os.environ.get(key, "") for key in ("PDK_ROOT", "FLOW_HOME")} | defined(config, args.defines)
    for key in args.keys:
        value = config["files"].get(key)
        if value is None:
            raise Unjudged(f"{args.config}: the signoff configuration has no files.{key}")
        print(expand(value, variables))
    return 0


def toml_key(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else json.dumps(key)


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(entry) for entry in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{toml_key(key)} = {toml_value(entry)}" for key, entry in value.items()) + " }"
    raise Unjudged(f"cannot write {value!r} as TOML")


def toml_text(config, prefix=""):
    plain = [(key, value) for key, value in config.items() if not isinstance(value, dict) and not _is_tables(value)]
    tables = [(key, value) for key, value in config.items() if isinstance(value, dict)]
    arrays = [(key, value) for key, value in config.items() if _is_tables(value)]
    lines = [f"{toml_key(key)} = {toml_value(value)}" for key, value in plain]
    for key, value in tables:
        lines += ["", f"[{prefix}{toml_key(key)}]", toml_text(value, f"{prefix}{toml_key(key)}.")]
    for key, value in arrays:
        for entry in value:
            lines += ["", f"[[{prefix}{toml_key(key)}]]", *(f"{toml_key(name)} = {toml_value(one)}" for name, one in entry.items())]
    return "\n".join(lines)


def _is_tables(value):
    return isinstance(value, list) and value and all(isinstance(entry, dict) for entry in value)


def stage_config(args):
    config = load_block(args.config)
    if args.defines:
        config["vars"] = defined(config, args.defines)
    config["name"] = f"{Path(args.config).stem}-{args.stage}"
    config["files"]["odb"] = args.odb
    if args.gds:
        config["files"]["gds"] = args.gds
    if args.stage != "start":
        config["frozen"] = {"start": args.start, "keep": KEEP}
    text = toml_text(config) + "\n"
    tomllib.loads(text)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="judge.py")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("bars", help="print the table of the bars")
    for stage in STAGES:
        table.add_argument(f"--{stage}", required=True, metavar="DIR", help=f"signoff folder of the {stage}")
        table.add_argument(f"--{stage}-tns", required=True, metavar="FILE", help=f"tns script output of the {stage}")
    table.add_argument("--tool-report", required=True, metavar="FILE", help="report.json of the repair run")
    table.add_argument("--tool-config", required=True, metavar="FILE", help="run configuration of the repair")
    table.set_defaults(function=bars)

    files = commands.add_parser("files", help="print files of the start's signoff configuration")
    files.add_argument("config")
    files.add_argument("keys", nargs="+")
    files.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    files.set_defaults(function=start_files)

    stage = commands.add_parser("config", help="write the signoff configuration of one stage")
    stage.add_argument("config", help="the start's signoff configuration")
    stage.add_argument("stage", choices=STAGES)
    stage.add_argument("--odb", required=True)
    stage.add_argument("--gds")
    stage.add_argument("--start", help="the start database, for the frozen check")
    stage.add_argument("--out", required=True)
    stage.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    stage.set_defaults(function=stage_config)

    args = parser.parse_args(argv)
    if args.command == "config" and args.stage != "start" and not args.start:
        parser.error("config: --start is needed for the reference and the result")
    # the table goes to stdout with its verdict, and the helpers' output is read by make
    stream = sys.stdout if args.command == "bars" else sys.stderr
    try:
        return args.function(args)
    except Unjudged as error:
        print(f"JUDGE ERROR: {error}", file=stream)
    except Exception as error:
        print(f"JUDGE ERROR: the judge itself failed: {error!r}", file=stream)
    return 2


if __name__ == "__main__":
    sys.exit(main())
