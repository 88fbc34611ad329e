#!/usr/bin/env python3
import argparse
import csv
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "table.csv"
PLANT = ROOT / "tests" / "faults" / "draw.py"


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def make_copy(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in tracked_files():
        source = ROOT / name
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_file():
            shutil.copy2(source, target)
    # the copy reads the same built start as the tree it came from
    (folder / "build").symlink_to((ROOT / "build").resolve())


def run_check(folder, command, log, timeout):
    begin = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - begin


def judge_fault(row, work, timeout):
    folder = work / f"fault-{row['id']}"
    make_copy(folder)
    planted = subprocess.run([sys.executable, str(PLANT), "plant", row["id"], str(folder)],
                             capture_output=True, text=True)
    if planted.returncode != 0:
        return row, "not planted", planted.stderr.strip() or planted.stdout.strip(), 0.0
    status, seconds = run_check(folder, row["check"], work / f"fault-{row['id']}.log", timeout)
    if status == "timeout":
        return row, "error", f"check timed out after {timeout} s", seconds
    if status == 0:
        return row, "missed", "the check passed with the fault planted", seconds
    return row, "caught", f"check exited {status}", seconds


def main():
    parser = argparse.ArgumentParser(description="plant each drawn fault in a copy and run its check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", default="build/faults")
    args = parser.parse_args()

    with TABLE.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["status"] in ("drawn", "caught", "missed")]
    if len(rows) < 3:
        sys.exit(f"faults: the table lists {len(rows)} live faults, and at least three are needed")
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # every check must pass on a clean copy, or catching a fault proves nothing
    clean = work / "clean"
    make_copy(clean)
    failures = 0
    commands = sorted({row["check"] for row in rows})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = pool.map(lambda numbered: run_check(clean, numbered[1], work / f"clean-{numbered[0]}.log",
                                                       args.timeout), enumerate(commands, 1))
        for command, (status, seconds) in zip(commands, finished):
            print(f"faults: clean copy: {command}: exit {status} in {seconds:.0f} s")
            if status != 0:
                failures += 1
    if failures:
        sys.exit("faults: a check fails on the clean copy, see the clean-N.log files in build/faults")

    caught = missed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, detail, seconds in pool.map(lambda row: judge_fault(row, work, args.timeout), rows):
            print(f"faults: {row['id']} {row['file']}:{row['line']} {row['operator']}: {verdict} ({detail}, {seconds:.0f} s)")
            if verdict == "caught":
                caught += 1
            else:
                missed += 1
    print(f"faults: {caught} caught, {missed} not caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
