#!/usr/bin/env python3
"""Placement picture of a repaired block with the tool's edits marked."""
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

COLOURS = {"vt_swap": "#3b82f6", "resize": "#f59e0b", "insert": "#ef4444", "chain": "#ef4444",
           "clone": "#a855f7", "pin_swap": "#22c55e"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def fail(message):
    sys.exit(f"edit_map: {message}")


def read_def(path):
    units = die = None
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None and (match := UNITS.match(line)):
                units = int(match.group(1))
            elif die is None and (match := DIE.match(line)):
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and (match := COMPONENT.match(line)):
                name, master, x, y, _ = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y))
    if units is None or die is None or not cells:
        fail(f"{path}: no units, die area or placed components")
    return units, die, cells


def macro_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in glob.glob(os.path.expandvars(pattern)):
            macro = None
            with open(path) as stream:
                for line in stream:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        macro = words[1]
                    elif macro and words[:1] == ["SIZE"]:
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def plain(word):
    # the list writes a name with Tcl's special characters in braces, and others with backslashes
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    return word.replace("\\", "")


def edited_cells(path):
    """{instance: move} from a change list; a pin swap or a swap marks its cell, an insert its new cells."""
    moves = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0][4:] if words[0].startswith("eco_") else ""
            if kind in ("vt_swap", "resize", "pin_swap"):
                moves[plain(words[2])] = kind
            elif kind in ("insert", "clone"):
                moves[plain(words[2])] = kind
            elif kind == "chain":
                index, count = words[1], int(words[2])
                moves[f"eco_buf_{index}"] = "chain"
                for number in range(2, count + 1):
                    moves[f"eco_buf_{index}_{number}"] = "chain"
    if not moves:
        fail(f"{path}: no edit found")
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the macros (globs)")
    parser.add_argument("--size", type=int, default=540)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, (x0, y0, x1, y1), cells = read_def(args.def_path)
    moves = edited_cells(args.changes)
    missing = sorted(name for name in moves if name not in cells)
    if missing:
        fail(f"{len(missing)} edited cells are not placed in {args.def_path}, first {missing[0]}")
    sizes = macro_sizes(args.lef)
    scale = args.size / max(x1 - x0, y1 - y0)

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    shapes = [f'<rect width="{args.size}" height="{args.size}" fill="#111"/>']
    for name, (master, x, y) in cells.items():
        if master in sizes:
            width, height = (value * units * scale for value in sizes[master])
            left, top = point(x, y)
            shapes.append(f'<rect x="{left:.1f}" y="{top - height:.1f}" width="{width:.1f}" height="{height:.1f}" '
                          'fill="#2a2a2a" stroke="#bbb" stroke-width="1"/>')
        elif name not in moves and not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            left, top = point(x, y)
            shapes.append(f'<rect x="{left:.1f}" y="{top - 0.6:.1f}" width="0.6" height="0.6" fill="#555"/>')
    for name, move in sorted(moves.items()):
        left, top = point(*cells[name][1:])
        shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="1.6" fill="{COLOURS[move]}"/>')
    # the converter here has no font, so the key goes to standard output
    for move in sorted(set(moves.values())):
        print(f"{move} {COLOURS[move]} {sum(1 for value in moves.values() if value == move)}")
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.size}" height="{args.size}">'
           + "".join(shapes) + "</svg>")
    with tempfile.NamedTemporaryFile("w", suffix=".svg", delete=False) as stream:
        stream.write(svg)
    try:
        subprocess.run(["convert", stream.name, "-colors", "32", "PNG8:" + args.out], check=True)
    finally:
        os.remove(stream.name)


if __name__ == "__main__":
    main()
