#!/usr/bin/env python3
# usage: check_state_list.py [--rtl DIR] [--tb DIR] [--list FILE]

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TOPS = ("l2", "l2_small")
MODEL = "l2_sram_model"


class CheckError(Exception):
    pass


def children(node):
    for value in node.values():
        if isinstance(value, dict):
            yield value
        elif isinstance(value, list):
            for item in value:
                if isinstance(item, dict):
                    yield item


def walk(node):
    yield node
    for child in children(node):
        yield from walk(child)


def elaborate(top, sources, work):
    tree = work / f"{top}.tree.json"
    meta = work / f"{top}.meta.json"
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "+define+L2_WHITEBOX", "--top-module", top, "-Mdir", str(work / top),
               "--json-only-output", str(tree), "--json-only-meta-output", str(meta)]
    command += [str(source) for source in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{top}: verilator did not run ({error})")
    if result.returncode != 0:
        raise CheckError(f"{top}: verilator failed\n{result.stdout}{result.stderr}")
    try:
        return json.loads(tree.read_text()), json.loads(meta.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{top}: unreadable verilator output ({error})")


class Module:
    def __init__(self, node, files, shared):
        self.name = node["name"]
        self.orig_name = node.get("origName", node["name"])
        self.file = files.get(node["loc"].split(",")[0], Path())
        self.variables = dict(shared)
        self.cells = []
        self.ff_blocks = []
        self.edge_blocks = []
        self.other_writes = {}
        for statement in node.get("stmtsp", []):
            self.scan(statement, "")

    def scan(self, node, prefix):
        kind = node["type"]
        if kind == "VAR":
            self.variables[node["addr"]] = (prefix + node["name"], node.get("dtypep"))
        elif kind == "CELL":
            self.cells.append((prefix + node["name"], node["modp"]))
        elif kind == "GENBLOCK":
            inner = prefix + node["name"] + "." if node.get("name") else prefix
            for item in node.get("itemsp", []):
                self.scan(item, inner)
        elif kind == "ALWAYS":
            edges = {item.get("edgeType") for item in walk(node) if item["type"] == "SENITEM"}
            if node.get("keyword") == "always_ff":
                self.ff_blocks.append(node)
            elif edges & {"POS", "NEG", "BOTH"}:
                self.edge_blocks.append(node)
            else:
                self.other_writes.update(self.writes(node))

    def writes(self, block):
        local = {node["addr"] for node in walk(block) if node["type"] == "VAR"}
        targets = set()
        seen = set()
        for node in walk(block):
            if node["type"] in ("ASSIGN", "ASSIGNDLY"):
                for ref in lvalue_refs(field(node, "lhsp"), seen):
                    targets.add(ref)
        for node in walk(block):
            if node["type"] == "VARREF" and node.get("access") in ("WR", "RW") and node["addr"] not in seen:
                targets.add((node["varp"], ()))
        result = {}
        for varp, members in targets:
            if varp in local:
                continue
            if varp not in self.variables:
                raise CheckError(f"{self.name}: a target of an always block has no declaration")
            name, dtype = self.variables[varp]
            result[".".join((name,) + members)] = None if members else dtype
        return result

    def ff_targets(self):
        targets = {}
        for block in self.ff_blocks:
            written = self.writes(block)
            if not written:
                raise CheckError(f"{self.name}: an always_ff block at {block['loc']} writes nothing")
            targets.update(written)

        # a plain always on a clock edge holds state too, though it may write nothing
        for block in self.edge_blocks:
            targets.update(self.writes(block))
        return targets


def field(node, key):
    value = node.get(key)
    if isinstance(value, dict):
        return [value]
    if not value:
        raise CheckError(f"a {node['type']} node at {node.get('loc')} has no {key}")
    return value


def lvalue_refs(node, seen):
    if isinstance(node, list):
        for item in node:
            yield from lvalue_refs(item, seen)
        return
    kind = node["type"]
    if kind == "VARREF":
        seen.add(node["addr"])
        yield node["varp"], ()
    elif kind in ("MEMBERSEL", "STRUCTSEL"):
        for varp, members in lvalue_refs(field(node, "fromp"), seen):
            yield varp, members + (node["name"],)
    elif kind in ("ARRAYSEL", "SEL", "WORDSEL", "ASSOCSEL"):
        yield from lvalue_refs(field(node, "fromp"), seen)
    elif kind == "CONCAT":
        yield from lvalue_refs(field(node, "lhsp"), seen)
        yield from lvalue_refs(field(node, "rhsp"), seen)
    else:
        for child in children(node):
            yield from lvalue_refs(child, seen)


def design_state(top, tree, meta, rtl_dir, entries):
    files = {key: Path(entry["filename"]).resolve() for key, entry in meta["files"].items()}
    shared = {}
    for node in tree.get("modulesp", []):
        if node["type"] == "PACKAGE":
            for statement in walk(node):
                if statement["type"] == "VAR":
                    shared[statement["addr"]] = (f"{node['name']}::{statement['name']}", statement.get("dtypep"))
    modules = {}
    for node in tree.get("modulesp", []):
        if node["type"] == "MODULE":
            modules[node["addr"]] = Module(node, files, shared)
    roots = [module for module in modules.values() if module.orig_name == top]
    if len(roots) != 1:
        raise CheckError(f"{top}: {len(roots)} elaborated modules of that name")

    # instances below the top
    instances = []

    def descend(module, path, depth):
        if depth > 32:
            raise CheckError(f"{top}: hierarchy deeper than 32 levels at {path}")
        instances.append((path, module))
        for name, modp in module.cells:
            if modp not in modules:
                raise CheckError(f"{top}: instance {path}{name} has no elaborated module")
            descend(modules[modp], f"{path}{name}.", depth + 1)

    descend(roots[0], "", 0)
    slices = [path for path, module in instances if module.orig_name == "l2"]
    if len(slices) != 1:
        raise CheckError(f"{top}: {len(slices)} instances of l2")
    base = slices[0]

    # flip-flops by path below l2
    listed = {}
    models = []
    for path, module in instances:
        if not path.startswith(base) or not (module.ff_blocks or module.edge_blocks):
            continue
        inner = path[len(base):]
        if module.orig_name == MODEL:
            models.append((inner, module))
            continue
        if module.file.parent != rtl_dir:
            raise CheckError(f"{top}: flip-flops of {module.orig_name} at {inner} lie outside the rtl")
        listed.update((inner + target, dtype) for target, dtype in module.ff_targets().items())

    # sram stores, copied by the model's own landing code
    unshelved = set()
    for inner, module in models:
        for target in module.ff_targets().keys() - module.other_writes.keys():
            unshelved.add(inner + target)
    if not listed or not models:
        raise CheckError(f"{top}: no flip-flops or no sram models found below l2")

    blocks = {(module.file, block["loc"]) for _, module in instances for block in module.ff_blocks
              if module.file.parent == rtl_dir}
    dtypes = {node["addr"]: node for node in walk(tree) if "addr" in node and node["type"].endswith("DTYPE")}
    missing = {target for target, dtype in listed.items() if not covered(target, dtype, entries, dtypes)}
    return listed, missing, unshelved, len(models), blocks


def list_entries(path):
    entries = []
    pattern = re.compile(r"^\s*`L2_BLEND(?:_ARRAY)?\(([^()]+)\)\s*(?://.*)?$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            entries.append(re.sub(r"\[[^\]]*\]", "", match.group(1).strip()))
    if not entries:
        raise CheckError(f"{path}: no L2_BLEND entries")
    duplicates = sorted({entry for entry in entries if entries.count(entry) > 1})
    if duplicates:
        raise CheckError(f"{path}: listed twice: {', '.join(duplicates)}")
    return set(entries)


def source_blocks(rtl_dir):
    counts = {}
    for source in sorted(rtl_dir.glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read_text(), flags=re.S)
        counts[source.resolve()] = len(re.findall(r"\balways_ff\b", text))
    return counts


def covers(entry, target):
    return target == entry or target.startswith(entry + ".")


def struct_members(dtypep, dtypes):
    node = dtypes.get(dtypep)
    for _ in range(64):
        if node is None:
            return None
        if node["type"] in ("STRUCTDTYPE", "UNIONDTYPE"):
            return [(member["name"], member.get("refDTypep")) for member in node.get("membersp", [])]
        if node["type"] not in ("REFDTYPE", "UNPACKARRAYDTYPE", "PACKARRAYDTYPE"):
            return None
        node = dtypes.get(node.get("refDTypep"))
    raise CheckError(f"type chain of {dtypep} does not end")


def covered(target, dtypep, entries, dtypes):
    # a struct written whole is also covered by entries for all of its members
    if any(covers(entry, target) for entry in entries):
        return True
    members = struct_members(dtypep, dtypes)
    return bool(members) and all(covered(f"{target}.{name}", sub, entries, dtypes) for name, sub in members)


def main():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=here.parent / "rtl")
    parser.add_argument("--tb", type=Path, default=here)
    parser.add_argument("--list", type=Path, default=here / "l2_state.svh")
    args = parser.parse_args()
    rtl_dir = args.rtl.resolve()
    sources = [rtl_dir / "lint.vlt"] + sorted(rtl_dir.glob("*.sv"))
    sources += [args.tb / "l2_sram_model.sv"] + sorted(args.tb.glob("RM_IHPSG13_1P_*.sv"))

    failures = []
    try:
        entries = list_entries(args.list)
        elaborated = set()
        with tempfile.TemporaryDirectory() as work:
            for top in TOPS:
                tree, meta = elaborate(top, sources, Path(work))
                targets, missing, unshelved, model_count, blocks = design_state(top, tree, meta, rtl_dir, entries)
                elaborated |= blocks

                for target in sorted(missing):
                    failures.append(f"{top}: missing from the list: {target}")
                for entry in sorted(entries):
                    if not any(covers(entry, target) or covers(target, entry) for target in targets):
                        failures.append(f"{top}: listed but no flip-flop of the design: {entry}")
                for target in sorted(unshelved):
                    failures.append(f"{top}: sram model state not blended by the model: {target}")
                print(f"{top}: {len(targets)} flip-flop targets, {model_count} sram models")

        # every always_ff of the rtl must have been elaborated and read
        for source, count in source_blocks(rtl_dir).items():
            seen = sum(1 for file, _ in elaborated if file == source)
            if seen != count:
                failures.append(f"{source.name}: {count} always_ff blocks in the source, {seen} elaborated")
    except (CheckError, KeyError) as error:
        print(f"state list check could not run: {error}", file=sys.stderr)
        return 2

    for failure in failures:
        print(failure, file=sys.stderr)
    if failures:
        print(f"STATE LIST FAIL: {len(failures)} problems", file=sys.stderr)
        return 1
    print(f"STATE LIST PASS: {len(entries)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
