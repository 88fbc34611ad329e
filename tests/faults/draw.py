#!/usr/bin/env python3
import argparse
import csv
import hashlib
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "planted", "check", "status", "reason"]

# fixed operator list; each maps a line to a changed line or None
COMPARISONS = [("<=", ">"), (">=", "<"), ("==", "!="), ("!=", "=="), ("<", ">="), (">", "<=")]


def flip_comparison(line):
    for old, new in COMPARISONS:
        pattern = r"(?<![<>=!])" + re.escape(old) + r"(?![=<>])"
        if re.search(pattern, line):
            return re.sub(pattern, new, line, count=1)
    return None


def swap_arithmetic(line):
    match = re.search(r"(?<=\w|\)|\]) ([+-]) (?=\w|\()", line)
    if not match:
        return None
    new = "-" if match.group(1) == "+" else "+"
    return line[:match.start(1)] + new + line[match.end(1):]


def swap_boolean(line):
    if " and " in line:
        return line.replace(" and ", " or ", 1)
    if " or " in line:
        return line.replace(" or ", " and ", 1)
    return None


def scale_constant(line):
    match = re.search(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])", line)
    if not match or line.lstrip().startswith("#"):
        return None
    text = match.group(1)
    value = float(text) * 2 if float(text) != 0 else 1
    new = repr(value) if "." in text else str(int(value))
    return line[:match.start(1)] + new + line[match.end(1):]


def negate_condition(line):
    match = re.match(r"(\s*)(if|elif|while) (.+):\s*$", line)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)} not ({match.group(3)}):"


def delete_line(line):
    if not line.strip() or line.lstrip().startswith("#"):
        return None
    return ""


OPERATORS = {
    "flip_comparison": flip_comparison,
    "swap_arithmetic": swap_arithmetic,
    "swap_boolean": swap_boolean,
    "scale_constant": scale_constant,
    "negate_condition": negate_condition,
    "delete_line": delete_line,
}
PYTHON_OPERATORS = ["flip_comparison", "swap_arithmetic", "swap_boolean", "scale_constant", "negate_condition"]
CONSTRAINT_OPERATORS = ["scale_constant", "delete_line"]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operators):
    lines = path.read_text().splitlines()
    found = []
    for number, line in enumerate(lines, 1):
        if line.strip().startswith(("#", "import", "from", "\"\"\"")):
            continue
        for name in operators:
            planted = OPERATORS[name](line)
            if planted is not None and planted != line:
                found.append((number, name, line, planted))
    return found


def draw(target, operators, check, seed):
    path = ROOT / target
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    choices = [c for c in candidate_lines(path, operators) if (target, str(c[0])) not in taken]
    if not choices:
        sys.exit(f"draw: no line left to fault in {target}")
    digest = hashlib.sha256(f"{seed}:{target}:{len(rows)}".encode()).hexdigest()
    number, name, line, planted = random.Random(digest).choice(choices)
    rows.append({
        "id": str(len(rows) + 1), "file": target, "line": str(number), "operator": name,
        "original": line.strip(), "planted": planted.strip(), "check": check,
        "status": "drawn", "reason": "",
    })
    write_table(rows)
    print(f"fault {len(rows)}: {target}:{number} {name}")


def plant(row, tree):
    path = Path(tree) / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        sys.exit(f"plant: fault {row['id']}: line {row['line']} of {row['file']} no longer reads as drawn")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = (indent + row["planted"] + "\n") if row["planted"] else "\n"
    path.write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="draw and plant faults from a fixed list of operators")
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("target")
    draw_parser.add_argument("--kind", choices=["python", "constraint"], required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--seed", default="1")
    plant_parser = sub.add_parser("plant")
    plant_parser.add_argument("id")
    plant_parser.add_argument("tree")
    args = parser.parse_args()

    if args.command == "draw":
        operators = PYTHON_OPERATORS if args.kind == "python" else CONSTRAINT_OPERATORS
        draw(args.target, operators, args.check, args.seed)
    else:
        rows = {row["id"]: row for row in read_table()}
        if args.id not in rows:
            sys.exit(f"plant: no fault {args.id}")
        plant(rows[args.id], args.tree)


if __name__ == "__main__":
    main()
