import concurrent.futures
import dataclasses
import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import time
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "bin" / "delphinium-eco"
BASE = ROOT / "tests" / "cases" / "core" / "eco_ci.toml"
ALTER = Path(__file__).with_name("alter_database.py")

INPUT_STATUS = 2
JOBS = 2
TIMEOUT_S = 600

PATH_KEYS = {
    "design": ("odb", "netlist", "lef"),
    "corner": ("liberty", "spef", "rc"),
    "mode": ("sdc",),
}
OUTPUT_SUFFIXES = (".tcl", ".odb", ".v", ".def", ".spef")


@dataclasses.dataclass
class Case:
    command: str
    folder: Path
    config: Path
    # a fault line must name one of these files and, apart from the path, one name of every group
    paths: tuple
    objects: tuple
    out: Path = None


@dataclasses.dataclass
class Outcome:
    status: object
    stderr: str
    seconds: float
    changed: list
    new_files: list
    outputs: list


# configuration copies

def resolve(text, folder):
    if text.startswith(("$", "~")) or os.path.isabs(text):
        return text
    return os.path.normpath(os.path.join(folder, text))


def absolute(config, folder):
    config = json.loads(json.dumps(config))
    for section, keys in PATH_KEYS.items():
        tables = config.get(section, [])
        for table in tables if isinstance(tables, list) else [tables]:
            for key in keys:
                if isinstance(table.get(key), list):
                    table[key] = [resolve(item, folder) for item in table[key]]
                elif key in table:
                    table[key] = resolve(table[key], folder)
    return config


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    raise TypeError(f"no TOML form for {value!r}")


def toml_text(config):
    lines = []
    for name, section in config.items():
        tables = section if isinstance(section, list) else [section]
        for table in tables:
            lines.append(f"[[{name}]]" if isinstance(section, list) else f"[{name}]")
            lines += [f"{key} = {toml_value(value)}" for key, value in table.items()]
            lines.append("")
    return "\n".join(lines)


def write_config(folder, config):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "eco.toml"
    path.write_text(toml_text(config))
    return path


def named_files(config):
    """Every file that a configuration names, globs expanded."""
    files = []
    for section, keys in PATH_KEYS.items():
        tables = config.get(section, [])
        for table in tables if isinstance(tables, list) else [tables]:
            for key in keys:
                values = table.get(key, [])
                for value in values if isinstance(values, list) else [values]:
                    expanded = os.path.expanduser(os.path.expandvars(value))
                    matches = sorted(glob.glob(expanded)) if glob.has_magic(expanded) else []
                    files += matches or [expanded]
    return files


def digest(path):
    if not os.path.exists(path):
        return None
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def listing(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


# bad inputs

def rename_spef_net(source, target):
    text = source.read_text()
    names = {}
    section = text.index("*NAME_MAP")
    for line in text[section:].splitlines()[1:]:
        if not line.strip():
            break
        index, name = line.split(None, 1)
        names[index] = name.strip()
    for match in re.finditer(r"^\*D_NET (\*\d+) ", text, re.MULTILINE):
        name = names.get(match.group(1), "")
        if re.fullmatch(r"_\d+_", name):
            break
    else:
        raise AssertionError(f"{source}: no plain net name in the name map")
    entry = f"\n{match.group(1)} {name}\n"
    assert text.count(entry) == 1, f"{source}: name map entry of {name} is not unique"
    target.write_text(text.replace(entry, f"\n{match.group(1)} no_such_net\n"))
    return name


def change_master(source, target, master="AND2x2_ASAP7_75t_R", replacement="AND2x4_ASAP7_75t_R"):
    text = source.read_text()
    match = re.search(rf"^ *({master}) +(_\d+_) *\(", text, re.MULTILINE)
    assert match, f"{source}: no {master} instance with a plain name"
    target.write_text(text[:match.start(1)] + replacement + text[match.end(1):])
    return match.group(2)


def move_connection(source, target):
    text = source.read_text()
    pattern = re.compile(r"^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_R (_\d+_) \(\.A\((_\d+_)\),\n *\.B\((_\d+_)\)",
                         re.MULTILINE)
    match = next((found for found in pattern.finditer(text) if found.group(2) != found.group(3)), None)
    assert match, f"{source}: no two-input gate with plain nets on A and B"
    target.write_text(text[:match.start(3)] + match.group(2) + text[match.end(3):])
    return match.group(1)


def build_cases(start, folder):
    odb = Path(start["design"]["odb"])
    netlist = Path(start["design"]["netlist"])
    fast = next(index for index, corner in enumerate(start["corner"]) if corner["role"] == "fast")
    func = next(index for index, mode in enumerate(start["mode"]) if mode["name"] == "func")
    fast_name = start["corner"][fast]["name"]
    spef = Path(start["corner"][fast]["spef"])
    sdc = Path(start["mode"][func]["sdc"][0])
    cases = {}

    def add(name, command, change=None):
        config = json.loads(json.dumps(start))
        where = folder / name
        where.mkdir(exist_ok=True)
        paths, objects = change(config, where) if change else (None, ())
        path = write_config(where, config)
        out = where / "out" if command != "check" else None
        cases[name] = Case(command, where, path, tuple(paths or [str(path)]), tuple(objects), out)

    def differs(copy, original):
        assert digest(copy) != digest(original), f"{copy} equals {original}"
        return str(copy)

    # databases first, since the helper picks the broken objects
    databases = {
        "unplaced_instance": "unplaced",
        "unrouted_net": "unrouted",
        "clock_net_unrouted": "clock",
        "run_unrouted_net": "unrouted",
    }
    for name in databases:
        (folder / name).mkdir()
    choices_path = folder / "choices.json"
    subprocess.run(["openroad", "-python", "-no_splash", "-no_init", "-exit", str(ALTER), str(odb),
                    str(choices_path)] + [f"{kind}:{folder / name / odb.name}" for name, kind in databases.items()],
                   check=True, timeout=TIMEOUT_S)
    choices = json.loads(choices_path.read_text())

    def broken_database(kind):
        def change(config, where):
            config["design"]["odb"] = differs(where / odb.name, odb)
            return [config["design"]["odb"]], [(choices[kind],)]
        return change

    add("start", "check")
    (folder / "original").mkdir()
    cases["original"] = Case("check", folder / "original", BASE, (str(BASE),), ())
    for name, kind in databases.items():
        add(name, "run" if name.startswith("run_") else "check", broken_database(kind))

    # corners
    def drop_fast(config, where):
        del config["corner"][fast]
        return None, [("fast",)]

    def absent_spef(config, where):
        config["corner"][fast]["spef"] = str(where / "absent" / "parasitics.spef")
        return [config["corner"][fast]["spef"]], [(fast_name,)]

    add("slow_corner_only", "check", drop_fast)
    add("missing_spef", "check", absent_spef)

    # parasitics
    def renamed_net(config, where):
        net = rename_spef_net(spef, where / spef.name)
        config["corner"][fast]["spef"] = differs(where / spef.name, spef)
        return [config["corner"][fast]["spef"]], [(net, "no_such_net")]

    add("spef_net_renamed", "check", renamed_net)
    add("replay_spef_net_renamed", "replay", renamed_net)
    changes = changes_list(cases["replay_spef_net_renamed"])
    changes.parent.mkdir()
    changes.write_text(f"# delphinium-eco change list 1\n# design {choices['design']}  dbu {choices['dbu']}  "
                       "commit 1\neco_reroute 1\neco_commit 1\n# end\n")

    # constraints
    def unknown_pin(config, where):
        (where / sdc.name).write_text(sdc.read_text() + "\nset_false_path -to [get_pins no_such_cell/D]\n")
        config["mode"][func]["sdc"][0] = differs(where / sdc.name, sdc)
        return [config["mode"][func]["sdc"][0]], [("no_such_cell",)]

    add("sdc_unknown_pin", "check", unknown_pin)

    # libraries
    def drop_liberty(config, where):
        libraries = config["corner"][fast]["liberty"]
        kept = [path for path in libraries if Path(path).name != "fakeram7_256x32.lib"]
        assert len(kept) == len(libraries) - 1, "no fakeram7_256x32 Liberty at the fast corner"
        config["corner"][fast]["liberty"] = kept
        instances = choices["macros"].get("fakeram7_256x32", [])
        assert instances, "the start holds no fakeram7_256x32"
        return None, [("fakeram7_256x32", *instances), (fast_name,)]

    add("cell_without_liberty", "check", drop_liberty)

    # netlist
    def netlist_change(edit):
        def change(config, where):
            instance = edit(netlist, where / netlist.name)
            config["design"]["netlist"] = differs(where / netlist.name, netlist)
            return [config["design"]["netlist"]], [(instance,)]
        return change

    add("netlist_master_changed", "check", netlist_change(change_master))
    add("netlist_connection_moved", "check", netlist_change(move_connection))
    return cases


def changes_list(case):
    return case.folder / "changes" / "changes.tcl"


def command_line(case):
    words = [str(TOOL), case.command, str(case.config)]
    if case.command == "replay":
        words += ["--changes", str(changes_list(case)), "--reroute-only"]
    if case.out is not None:
        words += ["--out", str(case.out)]
    return words


def launch(case):
    before = listing(case.folder)
    began = time.monotonic()
    process = subprocess.Popen(command_line(case), cwd=case.folder, stdout=subprocess.PIPE,
                               stderr=subprocess.PIPE, text=True, start_new_session=True)
    try:
        _, stderr = process.communicate(timeout=TIMEOUT_S)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        _, stderr = process.communicate()
        status = f"killed after {TIMEOUT_S} s"
    seconds = time.monotonic() - began
    after = listing(case.folder)
    new_files = [name for name in after if name not in before and not name.startswith("out/")]
    outputs = listing(case.out) if case.out is not None and case.out.is_dir() else []
    return status, stderr, seconds, new_files, outputs


@pytest.fixture(scope="session")
def outcomes(tmp_path_factory):
    missing = [str(path) for path in (TOOL, BASE, ALTER) if not path.is_file()]
    if shutil.which("openroad") is None:
        missing.append("openroad on PATH")
    if not os.environ.get("FLOW_HOME"):
        missing.append("FLOW_HOME in the environment")
    if missing:
        pytest.fail("input checks cannot run, missing: " + ", ".join(missing))
    start = absolute(tomllib.loads(BASE.read_text()), str(BASE.parent))
    absent = [path for path in named_files(start) if not os.path.isfile(path)]
    if absent:
        pytest.fail("inputs of the CI block's start are missing (the stock flow and the start SPEF "
                    "must be built first): " + ", ".join(absent))

    folder = Path(os.path.realpath(tmp_path_factory.mktemp("inputs")))
    cases = build_cases(start, folder)

    inputs = {name: named_files(absolute(tomllib.loads(case.config.read_text()), str(case.config.parent)))
              + [str(case.config)] for name, case in cases.items()}
    for name, case in cases.items():
        if case.command == "replay":
            inputs[name].append(str(changes_list(case)))
    before = {path: digest(path) for path in sorted(set().union(*inputs.values()))}

    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = {name: pool.submit(launch, case) for name, case in cases.items()}
        finished = {name: future.result() for name, future in futures.items()}

    after = {path: digest(path) for path in before}
    results = {}
    for name, (status, stderr, seconds, new_files, outputs) in finished.items():
        changed = [path for path in inputs[name] if before[path] != after[path]]
        results[name] = (cases[name], Outcome(status, stderr, seconds, changed, new_files, outputs))
    return results


def mentions(line, name):
    plain = re.sub(r"\\(.)", r"\1", name)
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", plain)
    for form in {name, plain, escaped}:
        if re.search(rf"(?<![A-Za-z0-9_]){re.escape(form)}(?![A-Za-z0-9_])", line):
            return True
    return False


def fault_line(case, stderr):
    for line in stderr.splitlines():
        for path in case.paths:
            if path in line:
                rest = line.replace(path, " ")
                if all(any(mentions(rest, name) for name in group) for group in case.objects):
                    return line
    return None


def assert_refused(results, name):
    case, outcome = results[name]
    shown = f"{' '.join(command_line(case))} ({outcome.seconds:.0f} s)\nstderr:\n{outcome.stderr[-4000:]}"
    assert outcome.status == INPUT_STATUS, f"exit status {outcome.status}, expected {INPUT_STATUS}\n{shown}"
    wanted = " and ".join("(" + " or ".join(group) + ")" for group in case.objects)
    assert fault_line(case, outcome.stderr), f"no line names {' or '.join(case.paths)} with {wanted}\n{shown}"
    assert not outcome.changed, f"inputs changed: {outcome.changed}\n{shown}"
    if case.command == "check":
        assert not outcome.new_files, f"check wrote {outcome.new_files}\n{shown}"
    else:
        written = [item for item in outcome.outputs if item.endswith(OUTPUT_SUFFIXES)]
        assert not written, f"{case.command} wrote {written} in {case.out}\n{shown}"


@pytest.mark.parametrize("name", ["original", "start"])
def test_start_passes(outcomes, name):
    case, outcome = outcomes[name]
    assert outcome.status == 0, f"exit status {outcome.status}\nstderr:\n{outcome.stderr[-4000:]}"
    assert not outcome.changed, f"inputs changed: {outcome.changed}"
    assert not outcome.new_files, f"check wrote {outcome.new_files}"


def test_no_fast_corner(outcomes):
    assert_refused(outcomes, "slow_corner_only")


def test_missing_spef(outcomes):
    assert_refused(outcomes, "missing_spef")


def test_spef_net_renamed(outcomes):
    assert_refused(outcomes, "spef_net_renamed")


def test_unplaced_instance(outcomes):
    assert_refused(outcomes, "unplaced_instance")


def test_unrouted_net(outcomes):
    assert_refused(outcomes, "unrouted_net")


def test_sdc_unknown_pin(outcomes):
    assert_refused(outcomes, "sdc_unknown_pin")


def test_cell_without_liberty(outcomes):
    assert_refused(outcomes, "cell_without_liberty")


def test_netlist_master_changed(outcomes):
    assert_refused(outcomes, "netlist_master_changed")


def test_netlist_connection_moved(outcomes):
    assert_refused(outcomes, "netlist_connection_moved")


def test_clock_net_unrouted(outcomes):
    assert_refused(outcomes, "clock_net_unrouted")


def test_run_stops_on_unrouted_net(outcomes):
    assert_refused(outcomes, "run_unrouted_net")


def test_replay_stops_on_spef_net_renamed(outcomes):
    assert_refused(outcomes, "replay_spef_net_renamed")
