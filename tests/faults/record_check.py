#!/usr/bin/env python3
"""Passes when sign-off's timing figures of a start still equal the recorded ones.

usage: record_check.py CONFIG OUT [-D name=value ...]
"""
import json
import subprocess
import sys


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
    record = checks.get("record")
    if not isinstance(record, dict):
        sys.exit("record_check: the report has no record check")
    verdict = record.get("status")
    print(f"record: {verdict}")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
