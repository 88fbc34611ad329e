import hashlib
import os
import re
import signal
import shutil
import sys
import tempfile
import threading
import time
import types

import pytest

from delphinium_eco import split as split_module
from delphinium_eco.config import Config, Corner, Design, Mode
from delphinium_eco.split import Split, TimerLost, WorkerError

# a failure must be seen within this many seconds of the child stopping, where a start
# that is waited for the full start timeout takes two minutes
BOUND_S = 10.0

# stand-in for openroad, with one behavior per start and the last one repeated
FAKE = """#!{python}
import os
import signal
import sys
import time
from multiprocessing.connection import Client

with open({pids!r}, "a+") as stream:
    stream.seek(0)
    start = len(stream.read().split())
    stream.write("%d\\n" % os.getpid())
behaviors = {behaviors!r}
behavior = behaviors[min(start, len(behaviors) - 1)]

if behavior == "exit":
    print("fake openroad: cannot read the timer library", flush=True)
    sys.exit(1)

if behavior == "silent":
    print("fake openroad: waiting for a licence", flush=True)
    time.sleep(600)
    sys.exit(1)

key = bytes.fromhex(os.environ["DELPHINIUM_TIMER_KEY"])
connection = Client(sys.argv[-1], family="AF_UNIX", authkey=key)

# requests are read as bytes, because the configuration's classes are not importable here
if behavior in ("serve", "hang"):
    connection.recv_bytes()
    connection.send(("ok", None))
connection.recv_bytes()
if behavior == "hang":
    print("fake openroad: stuck in the timer", flush=True)
    time.sleep(600)
print("fake openroad: segmentation fault in the timer", flush=True)
os.kill(os.getpid(), signal.SIGKILL)
"""


class LocalTimer:
    """Stand-in for the session of the first corner in the main process."""

    def __init__(self, config):
        self.config = config
        self.times = {}
        self.calls = []

    def full_update(self):
        self.calls.append("full_update")

    def figures(self):
        self.calls.append("figures")
        return {"func/slow": {"wns_ns": -0.01}}

    def apply(self, candidate, index, commit=0):
        self.calls.append(("apply", index))
        return types.SimpleNamespace(index=index)

    def undo(self, edit):
        self.calls.append(("undo", edit.index))

    def reload_parasitics(self, paths):
        self.calls.append(("reload", dict(paths)))

    def netlist_digest(self):
        return "same"


def digest(paths):
    sums = {}
    for path in paths:
        with open(path, "rb") as stream:
            sums[path] = hashlib.sha256(stream.read()).hexdigest()
    return sums


def running(pid, script):
    try:
        with open(f"/proc/{pid}/stat") as stream:
            state = stream.read().rsplit(")", 1)[1].split()[0]
        with open(f"/proc/{pid}/cmdline", "rb") as stream:
            command = stream.read()
    except OSError:
        return False
    return state not in ("Z", "X") and script.encode() in command


def within(seconds, function, *arguments):
    """Runs function in a thread and fails the test if it is still running after seconds."""
    outcome = {}

    def target():
        try:
            outcome["value"] = function(*arguments)
        except BaseException as problem:
            outcome["problem"] = problem

    begin = time.monotonic()
    thread = threading.Thread(target=target, daemon=True)
    thread.start()
    thread.join(seconds)
    elapsed = time.monotonic() - begin
    if thread.is_alive():
        pytest.fail(f"{getattr(function, '__name__', function)} still running after {seconds:.0f} s")
    return outcome.get("value"), outcome.get("problem"), elapsed


def logged(problem):
    found = re.search(r"log (\S+) ends:", str(problem))
    assert found, f"no log file in: {problem}"
    return found.group(1)


@pytest.fixture
def bench(tmp_path, monkeypatch):
    """A two-corner configuration on sham inputs, with a fake openroad first on PATH."""
    folder = tmp_path / "bin"
    folder.mkdir()
    script = str(folder / "openroad")
    pids = str(tmp_path / "pids")
    open(pids, "w").close()
    monkeypatch.setenv("PATH", str(folder) + os.pathsep + os.environ.get("PATH", ""))

    # the run folders in /tmp are found through mkdtemp, so that kept logs can be removed
    folders = []
    make_folder = tempfile.mkdtemp

    def recorded(*arguments, **keywords):
        path = make_folder(*arguments, **keywords)
        folders.append(path)
        return path

    monkeypatch.setattr(tempfile, "mkdtemp", recorded)

    inputs = {}
    for name in ("design.odb", "design.v", "slow.lib", "fast.lib", "slow.spef", "fast.spef", "func.sdc"):
        inputs[name] = str(tmp_path / name)
        with open(inputs[name], "w") as stream:
            stream.write(f"sham {name}\n")
    config = Config(
        path=str(tmp_path / "run.toml"),
        design=Design(odb=inputs["design.odb"], netlist=inputs["design.v"]),
        corners=[Corner("slow", "slow", [inputs["slow.lib"]], inputs["slow.spef"], "rc.tcl"),
                 Corner("fast", "fast", [inputs["fast.lib"]], inputs["fast.spef"], "rc.tcl")],
        modes=[Mode("func", [inputs["func.sdc"]])])

    def install(*behaviors):
        with open(script, "w") as stream:
            stream.write(FAKE.format(python=sys.executable, pids=pids, behaviors=list(behaviors)))
        os.chmod(script, 0o755)

    def children():
        with open(pids) as stream:
            return [int(word) for word in stream.read().split()]

    def left_running():
        # a killed child can take a moment to go
        deadline = time.monotonic() + 2.0
        while True:
            alive = [pid for pid in children() if running(pid, script)]
            if not alive or time.monotonic() > deadline:
                return alive
            time.sleep(0.05)

    bench = types.SimpleNamespace(config=config, install=install, children=children, left_running=left_running,
                                  before=digest(inputs.values()), inputs=list(inputs.values()))
    yield bench

    for pid in children():
        if running(pid, script):
            os.kill(pid, signal.SIGKILL)
    for path in folders:
        if os.path.basename(path).startswith("delphinium-timer-"):
            shutil.rmtree(path, ignore_errors=True)


def open_split(config):
    return Split(config, local_type=LocalTimer)


def check_stop(bench, problem, kind, elapsed):
    assert type(problem) is kind, f"{type(problem).__name__}: {problem}"
    assert "corner fast" in str(problem)
    log = logged(problem)
    assert os.path.basename(log) == "timer-fast.log"
    assert elapsed < BOUND_S
    assert digest(bench.inputs) == bench.before
    return log


# start

@pytest.mark.parametrize("behavior, kind, last_words", [
    ("exit", WorkerError, "cannot read the timer library"),
    ("silent", WorkerError, "waiting for a licence"),
    ("crash", TimerLost, "segmentation fault in the timer"),
])
def test_a_child_that_cannot_start_stops_the_run_with_its_log(bench, monkeypatch, behavior, kind, last_words):
    bench.install(behavior)
    monkeypatch.setattr(split_module, "START_TIMEOUT_S", 2.0)

    split, problem, elapsed = within(3 * BOUND_S, open_split, bench.config)

    assert split is None
    log = check_stop(bench, problem, kind, elapsed)
    assert last_words in str(problem)
    with open(log) as stream:
        assert last_words in stream.read()
    assert len(bench.children()) == 1
    assert bench.left_running() == []


# mid-run

def full_update(split):
    split.full_update()


def figures(split):
    return split.figures()


def apply(split):
    return split.apply("resize u1 INVx2", 7)


def reload(split):
    paths = {"slow": "slow.spef", "fast": "fast.spef"}
    split.reload_parasitics(paths)


def restart(split):
    # a commit's database starts a new child for the fast corner
    paths = {"slow": "slow.spef", "fast": "fast.spef"}
    split.reload_parasitics(paths, odb="commit.odb")


@pytest.mark.parametrize("call", [full_update, figures, apply, reload])
def test_a_child_lost_in_mid_run_stops_every_later_call(bench, call):
    bench.install("serve")
    split, problem, _ = within(3 * BOUND_S, open_split, bench.config)
    assert problem is None, problem

    # an edit whose mirror was lost must never read as a stale candidate (ValueError)
    _, problem, elapsed = within(3 * BOUND_S, call, split)
    check_stop(bench, problem, TimerLost, elapsed)
    assert "segmentation fault in the timer" in str(problem)

    # no figure may come from the main corner alone
    merged, later, elapsed = within(3 * BOUND_S, figures, split)
    assert merged is None
    check_stop(bench, later, TimerLost, elapsed)

    _, closing, elapsed = within(3 * BOUND_S, split.close)
    assert closing is None, closing
    assert elapsed < BOUND_S
    assert bench.left_running() == []


def test_a_child_that_cannot_restart_after_a_commit_stops_the_run(bench, monkeypatch):
    bench.install("serve", "exit")
    monkeypatch.setattr(split_module, "START_TIMEOUT_S", 2.0)
    split, problem, _ = within(3 * BOUND_S, open_split, bench.config)
    assert problem is None, problem

    _, problem, elapsed = within(3 * BOUND_S, restart, split)
    check_stop(bench, problem, WorkerError, elapsed)
    assert "cannot read the timer library" in str(problem)
    assert len(bench.children()) == 2

    merged, later, _ = within(3 * BOUND_S, figures, split)
    assert merged is None
    assert isinstance(later, WorkerError), later

    _, closing, elapsed = within(3 * BOUND_S, split.close)
    assert closing is None, closing
    assert elapsed < BOUND_S
    assert bench.left_running() == []


# logs

@pytest.mark.parametrize("call", [full_update, apply, restart])
def test_the_log_named_by_a_lost_child_outlives_close(bench, monkeypatch, call):
    bench.install("serve", "exit")
    monkeypatch.setattr(split_module, "START_TIMEOUT_S", 2.0)
    split, problem, _ = within(3 * BOUND_S, open_split, bench.config)
    assert problem is None, problem

    _, problem, _ = within(3 * BOUND_S, call, split)
    assert isinstance(problem, WorkerError), problem
    log = logged(problem)
    within(3 * BOUND_S, split.close)

    assert os.path.isfile(log), f"{log} was deleted by close"


def test_a_child_that_hangs_is_stopped_after_the_answer_timeout(bench, monkeypatch):
    bench.install("hang")
    monkeypatch.setattr(split_module, "ANSWER_TIMEOUT_S", 2.0)
    split, problem, _ = within(3 * BOUND_S, open_split, bench.config)
    assert problem is None, problem

    _, problem, elapsed = within(3 * BOUND_S, full_update, split)
    check_stop(bench, problem, TimerLost, elapsed)
    assert "no answer" in str(problem) and "stuck in the timer" in str(problem)

    _, closing, elapsed = within(3 * BOUND_S, split.close)
    assert closing is None, closing
    assert elapsed < BOUND_S
    assert bench.left_running() == []
