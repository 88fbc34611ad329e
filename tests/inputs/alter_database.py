import json
import re
import sys

import odb

PLAIN = re.compile(r"^[A-Za-z0-9_]+$")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def terminals(net):
    pins = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    return len(pins) + len(net.getBTerms())


def logic_instance(block):
    for instance in sorted(block.getInsts(), key=lambda item: item.getName()):
        master = instance.getMaster()
        if (master.getType() == "CORE" and not master.isSequential() and PLAIN.match(instance.getName())
                and instance.getPlacementStatus() == "PLACED"):
            return instance
    return None


def routed_net(block, kind, prefix=""):
    for net in sorted(block.getNets(), key=lambda item: item.getName()):
        if (net.getSigType() == kind and not net.isSpecial() and net.getName().startswith(prefix)
                and terminals(net) >= 2 and net.getWire() is not None):
            if kind == "CLOCK" or PLAIN.match(net.getName()):
                return net
    return None


def choose(block):
    instance = logic_instance(block)
    signal = routed_net(block, "SIGNAL")
    clock = routed_net(block, "CLOCK", "clknet_leaf")
    if instance is None or signal is None or clock is None:
        raise SystemExit("alter_database: no suitable instance, signal net or leaf clock net")

    macros = {}
    for item in block.getInsts():
        if item.getMaster().isBlock():
            macros.setdefault(item.getMaster().getName(), []).append(item.getName())
    return {
        "design": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "unplaced": instance.getName(),
        "unrouted": signal.getName(),
        "clock": clock.getName(),
        "macros": {master: sorted(names) for master, names in macros.items()},
    }


def main(source, choices_path, targets):
    database, block = load(source)
    choices = choose(block)
    odb.dbDatabase.destroy(database)

    for target in targets:
        kind, path = target.split(":", 1)
        database, block = load(source)
        if kind == "unplaced":
            instance = block.findInst(choices["unplaced"])
            instance.setPlacementStatus("UNPLACED")
            done = instance.getPlacementStatus() == "UNPLACED"
        elif kind in ("unrouted", "clock"):
            net = block.findNet(choices[kind])
            odb.dbWire.destroy(net.getWire())
            done = net.getWire() is None
        else:
            raise SystemExit(f"alter_database: unknown kind {kind}")
        if not done:
            raise SystemExit(f"alter_database: {kind} change did not take in {path}")
        odb.write_db(database, path)
        odb.dbDatabase.destroy(database)

    with open(choices_path, "w") as stream:
        json.dump(choices, stream, indent=1)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: alter_database.py SOURCE CHOICES KIND:PATH...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
