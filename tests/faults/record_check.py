#!/usr/bin/env python3
"""Passes when sign-off's timing checks of a start hold as they did when it was frozen.

Every timing check but slack must pass, and the record check must find the
main figures within its tolerance of runs/signoff.csv. Slack stays open on a
start by design, so its state is not read.

usage: record_check.py CONFIG OUT [-D name=value ...]
"""
import json
import subprocess
import sys

OPEN_BY_DESIGN = {"slack"}


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    config, out = sys.argv[1], sys.argv[2]
    command = ["signoff", "run", config, "--only", "timing,record", "--out", out] + sys.argv[3:]
    status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    if status not in (0, 1):
        sys.exit(f"record_check: signoff exited {status}")
    try:
        with open(f"{out}/report.json") as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as problem:
        sys.exit(f"record_check: no readable report in {out}: {problem}")
    if "record" not in checks:
        sys.exit("record_check: the report has no record check")
    failed = []
    for name, check in sorted(checks.items()):
        verdict = check.get("status") if isinstance(check, dict) else None
        print(f"{name}: {verdict}")
        if name not in OPEN_BY_DESIGN and verdict != "pass":
            failed.append(name)
    if failed:
        sys.exit(f"record_check: {', '.join(failed)} did not pass")


if __name__ == "__main__":
    main()
