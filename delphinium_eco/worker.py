import os
import sys
import traceback
from multiprocessing.connection import Client

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from delphinium_eco import checks  # noqa: E402
from delphinium_eco.config import InputError  # noqa: E402
from delphinium_eco.session import Session  # noqa: E402


class Mirror:
    """One corner's session, driven by the run's own process."""

    def __init__(self, config):
        self.session = Session(config)
        self.config = config
        self.edits = {}

    def check(self):
        return checks.corner_faults(self.config, self.session)

    def apply_mirror(self, candidate, index, commit):
        self.edits[index] = self.session.apply(candidate, index, commit)

    def undo_mirror(self, index):
        self.session.undo(self.edits.pop(index))

    def reload(self, paths, placements):
        self.session.place(placements)
        self.session.reload_parasitics(paths)

    def __getattr__(self, name):
        return getattr(self.session, name)


def serve(address):
    connection = Client(address, family="AF_UNIX", authkey=bytes.fromhex(os.environ["DELPHINIUM_TIMER_KEY"]))
    mirror = None
    while True:
        try:
            method, arguments = connection.recv()
        except EOFError:
            return
        if method == "stop":
            return
        try:
            if method == "open":
                mirror = Mirror(*arguments)
                value = None
            else:
                value = getattr(mirror, method)(*arguments)
            reply = ("ok", value)
        except InputError as problem:
            reply = ("input", problem.messages)
        except (KeyError, ValueError) as problem:
            # the caller tells a missing object from a broken timer by these two
            reply = ("lookup", (type(problem).__name__, str(problem)))
        except Exception as problem:
            traceback.print_exc()
            sys.stdout.flush()
            reply = ("error", "%s: %s" % (type(problem).__name__, problem))
        connection.send(reply)


serve(sys.argv[1])
sys.stdout.flush()
