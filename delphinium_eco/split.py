import atexit
import dataclasses
import os
import secrets
import shutil
import subprocess
import sys
import tempfile
import time
from multiprocessing.connection import Listener

from delphinium_eco.config import InputError

WORKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worker.py")
START_TIMEOUT_S = 120.0
ANSWER_TIMEOUT_S = 3600.0


class WorkerError(Exception):
    pass


class TimerLost(WorkerError):
    """A child timer that stopped or cannot be reached; the run cannot go on."""


def restricted(config, corners):
    return dataclasses.replace(config, corners=[corner for corner in config.corners if corner.name in corners])


class Worker:
    """A timer session of one corner in its own OpenROAD process."""

    def __init__(self, config, corner, folder):
        self.corner = corner
        self.log = os.path.join(folder, f"timer-{corner}.log")
        key = secrets.token_bytes(16)
        listener = Listener(os.path.join(folder, f"timer-{corner}.socket"), family="AF_UNIX", authkey=key)
        openroad = shutil.which("openroad")
        if openroad is None:
            raise InputError("openroad: not found on PATH")
        environment = dict(os.environ, DELPHINIUM_TIMER_KEY=key.hex())
        with open(self.log, "w") as stream:
            self.process = subprocess.Popen(
                [openroad, "-python", "-no_splash", "-no_init", "-exit", WORKER, listener.address],
                stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, env=environment)
        # accept in short waits, so that a child that dies at once is seen at once
        socket = listener._listener._socket
        socket.settimeout(1.0)
        begin = time.monotonic()
        try:
            while True:
                try:
                    self.connection = listener.accept()
                    break
                except (TimeoutError, OSError) as problem:
                    if self.process.poll() is not None or time.monotonic() - begin > START_TIMEOUT_S:
                        self.process.kill()
                        self.process.wait()
                        raise WorkerError(f"timer of corner {corner} did not start: {problem}{self.tail()}")
        finally:
            listener.close()
        self.waiting = False
        self.lost = False
        self.send("open", config)

    def tail(self, count=8):
        try:
            with open(self.log) as stream:
                lines = stream.read().splitlines()[-count:]
        except OSError:
            return ""
        return "; log %s ends: %s" % (self.log, " | ".join(line.strip() for line in lines))

    def send(self, method, *arguments):
        if self.waiting:
            raise TimerLost(f"timer of corner {self.corner} is still busy")
        try:
            self.connection.send((method, arguments))
        except OSError as problem:
            self.lost = True
            raise TimerLost(f"timer of corner {self.corner} stopped: {problem}{self.tail()}")
        self.waiting = True

    def receive(self):
        begin = time.monotonic()
        try:
            # a child that dies or hangs must not hold the run, so the answer is awaited in short polls
            while not self.connection.poll(1.0):
                if self.process.poll() is not None:
                    raise EOFError
                if time.monotonic() - begin > ANSWER_TIMEOUT_S:
                    self.process.kill()
                    self.process.wait()
                    self.waiting = False
                    self.lost = True
                    raise TimerLost(f"timer of corner {self.corner} gave no answer in "
                                    f"{ANSWER_TIMEOUT_S:.0f} s{self.tail()}")
            status, value = self.connection.recv()
        except (EOFError, OSError):
            self.waiting = False
            self.lost = True
            raise TimerLost(f"timer of corner {self.corner} stopped{self.tail()}")
        self.waiting = False
        if status == "input":
            raise InputError(value)
        if status == "lookup":
            kind, message = value
            raise (KeyError if kind == "KeyError" else ValueError)(message)
        if status == "error":
            self.lost = True
            raise WorkerError(f"timer of corner {self.corner}: {value}")
        return value

    def call(self, method, *arguments):
        self.send(method, *arguments)
        return self.receive()

    def close(self):
        if self.process.poll() is None:
            try:
                if self.waiting:
                    self.receive()
                self.connection.send(("stop", ()))
                self.process.wait(timeout=30)
            except (WorkerError, InputError, OSError, subprocess.TimeoutExpired):
                self.process.kill()
                self.process.wait()
        connection = getattr(self, "connection", None)
        if connection is not None:
            connection.close()


class Lost:
    """Stands for a corner whose timer could not start again, so no call falls back to another corner."""

    lost = True

    def __init__(self, corner, why):
        self.corner = corner
        self.why = why

    def send(self, method, *arguments):
        raise TimerLost(f"timer of corner {self.corner} is lost: {self.why}")

    receive = call = send

    def close(self):
        pass


class Split:
    """Every mode at every corner, one timer session per corner.

    The first corner is timed in this process, beside the database that the
    physical commit edits. Every other corner has a session of its own in a
    child process that mirrors each edit. With two corners in one OpenSTA
    session, generated and forwarded clocks take latencies that mix the
    corners, so sign-off and this tool both time one corner a session.
    """

    def __init__(self, config, local_type=None):
        if local_type is None:
            from delphinium_eco.session import Session as local_type
        self.config = config
        self.scenes = config.scenes()
        self.scene_names = [scene.name for scene in self.scenes]
        self.corners = [corner.name for corner in config.corners]
        self.corner_scenes = {corner: [scene.name for scene in self.scenes if scene.corner == corner]
                              for corner in self.corners}
        # a socket path must stay short, so the folder is made in /tmp whatever TMPDIR says
        self.folder = tempfile.mkdtemp(prefix="delphinium-timer-", dir="/tmp")
        self.keep_logs = False
        self.remotes = {}
        self.memo = {}
        atexit.register(self.close)
        begin = time.monotonic()
        try:
            for corner in self.corners[1:]:
                self.remotes[corner] = Worker(restricted(config, [corner]), corner, self.folder)
            self.local = local_type(restricted(config, self.corners[:1]))
            faults = []
            for worker in self.remotes.values():
                try:
                    worker.receive()
                except InputError as problem:
                    faults.extend(problem.messages if hasattr(problem, "messages") else [str(problem)])
            if faults:
                raise InputError(faults)
        except BaseException:
            self.keep_logs = True
            self.close()
            raise
        self.owner = {corner: self.remotes.get(corner) for corner in self.corners}
        self.times = dict(self.local.times)
        self.times["open_all"] = time.monotonic() - begin

    def __getattr__(self, name):
        if name in ("local", "remotes"):
            raise AttributeError(name)
        return getattr(self.local, name)

    @property
    def site_map(self):
        return self.local.site_map

    @site_map.setter
    def site_map(self, value):
        self.local.site_map = value

    def close(self):
        # a lost timer's log is named in the error, so it must outlive the run
        if any(getattr(worker, "lost", False) for worker in getattr(self, "remotes", {}).values()):
            self.keep_logs = True
        for worker in list(getattr(self, "remotes", {}).values()):
            worker.close()
        if getattr(self, "remotes", None) is not None:
            self.remotes = {}
        if not getattr(self, "keep_logs", False):
            shutil.rmtree(getattr(self, "folder", ""), ignore_errors=True)

    # routing of calls

    def _scene_corner(self, scene):
        return scene.rsplit("/", 1)[1] if "/" in scene else self.corners[0]

    def _each(self, method, *arguments):
        """Call a method in every session at once; results in corner order."""
        for worker in self.remotes.values():
            worker.send(method, *arguments)
        results = {self.corners[0]: getattr(self.local, method)(*arguments)}
        for corner, worker in self.remotes.items():
            results[corner] = worker.receive()
        return [results[corner] for corner in self.corners]

    def _at(self, corner, method, *arguments):
        worker = self.owner.get(corner)
        if worker is None:
            return getattr(self.local, method)(*arguments)
        return worker.call(method, *arguments)

    def _cached(self, corner, method, *arguments):
        # the estimator asks the same pin and net many times between two edits, and each
        # question to another corner crosses a process boundary
        if self.owner.get(corner) is None:
            return getattr(self.local, method)(*arguments)
        key = (method,) + arguments
        if key not in self.memo:
            self.memo[key] = self._at(corner, method, *arguments)
        return self.memo[key]

    # input checks

    def check_inputs(self, checks):
        faults = checks.file_faults(self.config)
        if faults:
            return faults
        faults = checks.session_faults(restricted(self.config, self.corners[:1]), self.local)
        for worker in self.remotes.values():
            faults.extend(worker.call("check"))
        return list(dict.fromkeys(faults))

    # timing

    def full_update(self):
        self.memo.clear()
        self._each("full_update")

    def update(self):
        self.memo.clear()
        self._each("update")

    def figures(self):
        merged = {}
        for part in self._each("figures"):
            merged.update(part)
        return {scene: merged[scene] for scene in self.scene_names if scene in merged}

    def worst_slacks(self):
        merged = {}
        for part in self._each("worst_slacks"):
            merged.update(part)
        return merged

    def cell_slacks(self):
        merged = {}
        for part in self._each("cell_slacks"):
            for instance, (master, setup, hold) in part.items():
                if instance in merged:
                    _, worst_setup, worst_hold = merged[instance]
                    setup = min(setup, worst_setup)
                    hold = min(hold, worst_hold)
                merged[instance] = (master, setup, hold)
        return merged

    def endpoints(self, scene, min_max, limit=0.0):
        return self._at(self._scene_corner(scene), "endpoints", scene, min_max, limit)

    def setup_paths(self, scene, pins):
        return self._at(self._scene_corner(scene), "setup_paths", scene, pins)

    def electrical_rows(self, scenes=None):
        scenes = list(scenes or self.scene_names)
        rows = []
        for corner in self.corners:
            mine = [scene for scene in scenes if self._scene_corner(scene) == corner]
            if mine:
                rows.extend(self._at(corner, "electrical_rows", mine))
        return rows

    def electrical(self):
        return [row for part in self._each("electrical") for row in part]

    def inventory(self):
        return [row for part in self._each("inventory") for row in part]

    def pin_slacks(self, pins):
        pins = list(pins)
        result = {}
        for part in self._each("pin_slacks", pins):
            result.update(part)
        return {scene: result.get(scene, {}) for scene in self.scene_names}

    def slack_through(self, pins, scene):
        return self._at(self._scene_corner(scene), "slack_through", list(pins), scene)

    def snapshot(self, setup_limit=None, hold_limit=None):
        from delphinium_eco.session import graph_from_parts

        failing = set()
        arcs = {}
        extra = set()
        for part_failing, part_arcs, part_extra in self._each("cone_parts", setup_limit, hold_limit):
            failing.update(part_failing)
            arcs.update(part_arcs)
            extra.update(part_extra)
        return graph_from_parts(self.scenes, failing, arcs, extra, self.pin_slacks)

    # per-corner view

    def wire_cap(self, net, corner):
        return self._cached(corner, "wire_cap", net, corner)

    def wire_res(self, net, corner):
        return self._cached(corner, "wire_res", net, corner)

    def pin_cap(self, pin, corner):
        return self._cached(corner, "pin_cap", pin, corner)

    def input_slew(self, pin, corner):
        return self._cached(corner, "input_slew", pin, corner)

    def rc_per_um(self, net, corner):
        return self._cached(corner, "rc_per_um", net, corner)

    def input_slew_table(self, pins):
        merged = {}
        for part in self._each("input_slew_table", list(pins)):
            merged.update(part)
        return merged


    def wire_cap_table(self, nets):
        merged = {}
        for part in self._each("wire_cap_table", list(nets)):
            merged.update(part)
        return merged

    def path_nets(self, limit=0.0):
        return set().union(*self._each("path_nets", limit))

    # edits, mirrored in every session

    def apply(self, candidate, index, commit=0):
        self.memo.clear()
        edit = self.local.apply(candidate, index, commit)
        done = []
        try:
            for worker in self.remotes.values():
                worker.call("apply_mirror", candidate, index, commit)
                done.append(worker)
        except TimerLost:
            self.keep_logs = True
            raise
        except (WorkerError, InputError, KeyError, ValueError) as problem:
            for worker in done:
                worker.call("undo_mirror", index)
            self.local.undo(edit)
            raise ValueError(str(problem))
        return edit

    def undo(self, edit):
        self.memo.clear()
        self.local.undo(edit)
        for worker in self.remotes.values():
            worker.call("undo_mirror", edit.index)

    def reload_parasitics(self, paths, placements=None, odb=None):
        """Read a commit's SPEF; with its database, every child session starts afresh on it."""
        self.memo.clear()
        if odb is None:
            for corner, worker in self.remotes.items():
                worker.send("reload", {corner: paths[corner]}, dict(placements or {}))
        else:
            # the child's copy of the database has neither the commit's wires nor its fill, so
            # it is replaced by a session on what the commit wrote
            for corner in list(self.remotes):
                self.remotes[corner].close()
                design = dataclasses.replace(self.config.design, odb=odb)
                moved = [dataclasses.replace(item, spef=paths[item.name]) if item.name == corner else item
                         for item in self.config.corners]
                config = restricted(dataclasses.replace(self.config, design=design, corners=moved), [corner])
                try:
                    self.remotes[corner] = Worker(config, corner, self.folder)
                except BaseException as problem:
                    self.keep_logs = True
                    self.remotes[corner] = Lost(corner, str(problem))
                    self.owner = {name: self.remotes.get(name) for name in self.corners}
                    raise
            self.owner = {corner: self.remotes.get(corner) for corner in self.corners}
        self.local.reload_parasitics({corner: paths[corner] for corner in self.corners[:1]})
        for worker in self.remotes.values():
            worker.receive()
        if odb is not None:
            self.compare_netlists()

    def compare_netlists(self):
        """The child sessions must hold exactly the main session's cells and masters."""
        mine = self.local.netlist_digest()
        for corner, worker in self.remotes.items():
            theirs = worker.call("netlist_digest")
            if theirs != mine:
                self.keep_logs = True
                raise TimerLost(f"timer of corner {corner} holds another netlist than the main session")
