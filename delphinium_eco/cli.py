import argparse
import hashlib
import os
import sys
import traceback

from . import report as report_module
from .split import WorkerError

PROG = "delphinium-eco"

EXIT_CLEAN = 0
EXIT_OPEN = 1
EXIT_INPUT = 2
EXIT_FAILED = 3

class InputError(Exception):
    """Bad or unsupported input, one or more faults of the form FILE: message."""

    def __init__(self, faults):
        if isinstance(faults, str):
            faults = [faults]
        self.faults = [str(fault) for fault in faults]
        super().__init__("\n".join(self.faults))


class UsageError(Exception):
    pass


class InputChanged(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise UsageError(message)


def parser():
    top = Parser(prog=PROG, description="post-route timing ECO")
    commands = top.add_subparsers(dest="command", metavar="COMMAND")

    check = commands.add_parser("check", help="validate every input, write nothing")
    check.add_argument("config", metavar="CONFIG")

    run = commands.add_parser("run", help="full repair")
    run.add_argument("config", metavar="CONFIG")
    run.add_argument("--out", required=True, metavar="DIR")

    replay = commands.add_parser("replay", help="apply a change list to a fresh copy of the input")
    replay.add_argument("config", metavar="CONFIG")
    replay.add_argument("--changes", required=True, metavar="FILE")
    replay.add_argument("--reroute-only", action="store_true",
                        help="reroute the nets that the change list rerouted, with none of its edits")
    replay.add_argument("--out", required=True, metavar="DIR")

    summary = commands.add_parser("report", help="print the summary of a finished run")
    summary.add_argument("folder", metavar="DIR")
    return top


def error(message):
    print("%s: error: %s" % (PROG, message), file=sys.stderr, flush=True)


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    try:
        arguments = parser().parse_args(argv)
    except UsageError as problem:
        error(str(problem))
        return EXIT_INPUT
    if not arguments.command:
        parser().print_help()
        return EXIT_INPUT

    try:
        if arguments.command == "report":
            return show(arguments.folder)
        return with_design(arguments)
    except InputError as problem:
        for fault in dict.fromkeys(problem.faults):
            error(fault)
        return EXIT_INPUT
    except report_module.ReportError as problem:
        error(str(problem))
        return EXIT_INPUT
    except InputChanged as problem:
        for path in problem.args[0]:
            error("%s: input file was changed by the run" % path)
        return EXIT_FAILED
    except WorkerError as problem:
        error(str(problem))
        return EXIT_FAILED
    except KeyboardInterrupt:
        error("interrupted")
        return EXIT_FAILED
    except Exception as problem:
        traceback.print_exc()
        error("internal: %s: %s" % (type(problem).__name__, problem))
        return EXIT_FAILED


def show(folder):
    report = report_module.load(folder)
    sys.stdout.write(report_module.summary(report))
    return exit_status(report)


def exit_status(report):
    return {"clean": EXIT_CLEAN, "open": EXIT_OPEN}.get(report["status"], EXIT_FAILED)


def with_design(arguments):
    # the database side is imported here so that report runs under plain python3
    from . import run as loop

    config = loop.load_config(arguments.config)
    inputs = loop.input_files(config)
    if arguments.command != "check":
        guard_output(arguments.out, inputs)
    if arguments.command == "replay" and not os.path.isfile(arguments.changes):
        raise InputError("%s: no such change list" % arguments.changes)

    before = fingerprint(inputs)
    try:
        if arguments.command == "check":
            loop.check(config)
            return EXIT_CLEAN
        if arguments.command == "run":
            report = loop.run(config, arguments.out)
        else:
            report = loop.replay(config, arguments.changes, arguments.out, arguments.reroute_only)
        return exit_status(report)
    finally:
        verify_untouched(before)


def guard_output(folder, inputs):
    # refuse an output folder that holds any input, so a result can never overwrite it
    target = os.path.realpath(folder)
    for path in inputs:
        if os.path.dirname(os.path.realpath(path)) == target:
            raise InputError("%s: output folder holds the input %s" % (folder, path))
    if os.path.exists(target) and not os.path.isdir(target):
        raise InputError("%s: output exists and is not a folder" % folder)


def verify_untouched(before):
    after = fingerprint(before)
    changed = [path for path, digest in before.items() if after.get(path) != digest]
    if changed:
        raise InputChanged(changed)


def fingerprint(paths):
    digests = {}
    for path in paths:
        if not os.path.isfile(path):
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests[path] = digest.hexdigest()
    return digests
