#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import re
import sys
from pathlib import Path

NEAR_PS = 20.0
MISMATCH_LIMIT = 3
MIN_SAMPLE = 30
EXPECTED_FAILURES = 0.5
STEP_PS = 0.1
LOSS_PERCENTILES = (99.9, 99.0, 95.0)
CHECKS = ("setup", "hold")
HEADER = ["endpoint", "setup_ns", "hold_ns"]
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Refused(Exception):
    pass


def read_scene(path):
    """{endpoint: {check: slack in ps}} of one table written by endpoint_slacks.tcl."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Refused(f"{path}: cannot read the table ({error.strerror})") from None
    if not lines or lines[0].split("\t") != HEADER:
        raise Refused(f"{path}:1: the header is not {' '.join(HEADER)}")
    match = re.fullmatch(r"# end (\d+)", lines[-1]) if len(lines) > 1 else None
    if not match:
        raise Refused(f"{path}: no '# end' line, so the table was cut off")
    found = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0] or not all(NUMBER.fullmatch(value) or value == "-" for value in fields[1:]):
            raise Refused(f"{path}:{number}: cannot parse the line: {line}")
        if fields[0] in found:
            raise Refused(f"{path}:{number}: endpoint {fields[0]} is given twice")
        found[fields[0]] = {check: float(value) * 1000.0 for check, value in zip(CHECKS, fields[1:]) if value != "-"}
    if int(match[1]) != len(found):
        raise Refused(f"{path}: the table has {len(found)} rows and its last line counts {match[1]}")
    return found


def read_set(folder):
    """{MODE/CORNER: table} of one endpoint_slacks.tcl output folder."""
    tables = sorted(path for path in Path(folder).glob("*/*.tsv") if not path.name.endswith((".paths.tsv", ".nets.tsv")))
    if not tables:
        raise Refused(f"{folder}: holds no scene table")
    return {f"{path.parent.name}/{path.name[:-4]}": read_scene(path) for path in tables}


def quantile(ordered, fraction):
    """Linear interpolation between order statistics of a sorted list."""
    if not ordered:
        return None
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(drifts):
    """Worst drift and the drift at each percentile of loss, in ps."""
    ordered = sorted(drifts)
    figures = {"count": len(ordered), "worst_ps": ordered[0] if ordered else None}
    for percentile in LOSS_PERCENTILES:
        figures[f"p{percentile:g}_ps"] = quantile(ordered, 1.0 - percentile / 100.0)
    return figures


def compare(start, reference, near_ps, mismatch_limit):
    missing = sorted(set(start) ^ set(reference))
    if missing:
        side = "reference" if missing[0] in start else "start"
        raise Refused(f"scene {missing[0]} is missing from the {side}")
    scenes = {}
    mismatched = []
    for scene in sorted(start):
        before, after = start[scene], reference[scene]
        pairs = {check: [] for check in CHECKS}
        for endpoint in sorted(set(before) | set(after)):
            lone = []
            for check in CHECKS:
                first = before.get(endpoint, {}).get(check)
                second = after.get(endpoint, {}).get(check)
                if first is None and second is None:
                    continue
                if first is None or second is None:
                    lone.append(f"{check} in the {'start' if second is None else 'reference'}")
                    continue
                pairs[check].append((endpoint, first, second - first))
            if lone:
                mismatched.append(f"{scene} {endpoint}: timed for {' and '.join(lone)} only")
        scenes[scene] = {"endpoints": len(set(before) & set(after)), "pairs": pairs}
    if len(mismatched) > mismatch_limit:
        raise Refused(f"{len(mismatched)} endpoints are timed in one set only, more than {mismatch_limit}: "
                      + "; ".join(mismatched[:5]))

    for figures in scenes.values():
        for check in CHECKS:
            pairs = figures["pairs"][check]
            near = [drift for _, slack, drift in pairs if slack < near_ps]
            figures[check] = summary([drift for _, _, drift in pairs]) | {"near": summary(near)}
    return scenes, mismatched


def tail_sample(pairs, near_ps):
    """Losses of the endpoints below near_ps at the start, or of the MIN_SAMPLE lowest if that is more."""
    ordered = sorted(pairs, key=lambda pair: (pair[1], pair[0]))
    near = [pair for pair in ordered if pair[1] < near_ps]
    chosen = near if len(near) >= MIN_SAMPLE else ordered[:MIN_SAMPLE]
    return [-drift for _, _, drift in chosen]


def margin(scenes, check, near_ps):
    """Smallest margin whose expected failures over every scene stay under EXPECTED_FAILURES.

    An endpoint that the tool leaves at the margin m fails once its loss exceeds m.
    Each scene adds the count of its endpoints below m at the start times the
    share of its tail sample that loses more than m.
    """
    samples = {}
    for scene, figures in scenes.items():
        pairs = figures["pairs"][check]
        if pairs:
            samples[scene] = (sorted(slack for _, slack, _ in pairs), sorted(tail_sample(pairs, near_ps)))
    steps = 0
    while True:
        value = steps * STEP_PS
        expected = 0.0
        within = 0
        for slacks, losses in samples.values():
            count = bisect.bisect_left(slacks, value)
            within += count
            if count and losses:
                expected += count * (len(losses) - bisect.bisect_right(losses, value)) / len(losses)
        if expected < EXPECTED_FAILURES:
            return {"margin_ps": round(value, 1), "expected_failures": expected, "endpoints_within": within,
                    "limited_by_sample": expected == 0.0 and value > 0.0}
        steps += 1


def cell(value):
    return "-" if value is None else f"{value:.2f}"


def main(argv=None):
    parser = argparse.ArgumentParser(prog="drift.py", description="slack drift between the start and its reroute-only reference")
    parser.add_argument("--start", required=True, metavar="DIR", help="endpoint_slacks.tcl output of the start")
    parser.add_argument("--reference", required=True, metavar="DIR", help="endpoint_slacks.tcl output of the reference")
    parser.add_argument("--near-ps", type=float, default=NEAR_PS, help=f"start slack below which an endpoint is near failing (default {NEAR_PS})")
    parser.add_argument("--mismatch-limit", type=int, default=MISMATCH_LIMIT,
                        help=f"endpoints allowed in one set only, each listed (default {MISMATCH_LIMIT})")
    parser.add_argument("--json", metavar="FILE", help="where to write the figures")
    args = parser.parse_args(argv)

    try:
        scenes, mismatched = compare(read_set(args.start), read_set(args.reference), args.near_ps, args.mismatch_limit)
    except Refused as error:
        print(f"DRIFT ERROR: {error}", file=sys.stderr)
        return 1
    margins = {check: margin(scenes, check, args.near_ps) for check in CHECKS}

    columns = ["worst_ps"] + [f"p{percentile:g}_ps" for percentile in LOSS_PERCENTILES]
    head = ["scene", "check", "endpoints", *columns, "near", *(f"near_{column}" for column in columns)]
    rows = [head]
    for scene, figures in scenes.items():
        for check in CHECKS:
            whole, near = figures[check], figures[check]["near"]
            rows.append([scene, check, str(whole["count"]), *(cell(whole[column]) for column in columns),
                         str(near["count"]), *(cell(near[column]) for column in columns)])
    widths = [max(len(row[index]) for row in rows) for index in range(len(head))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += ["", f"drift is the reference's slack minus the start's in ps, so a loss is negative; near is below {args.near_ps:g} ps at the start", ""]
    for text in mismatched:
        lines.append(f"only in one set: {text}")
    for check in CHECKS:
        found = margins[check]
        note = ", the largest loss in the sample, which resolves no finer quantile" if found["limited_by_sample"] else ""
        lines.append(f"{check}_ps = {found['margin_ps']:.1f}  ({found['endpoints_within']} endpoints within it at the start, "
                     f"{found['expected_failures']:.2f} failures expected{note})")
    print("\n".join(lines))

    if args.json:
        figures = {
            "near_ps": args.near_ps,
            "scenes": {scene: {"endpoints": figures["endpoints"], **{check: figures[check] for check in CHECKS}}
                       for scene, figures in scenes.items()},
            "mismatched": mismatched,
            "margins": {f"{check}_ps": margins[check]["margin_ps"] for check in CHECKS},
            "margin_basis": margins,
        }
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
