"""Nets whose routing differs between two databases of the top.

Run with `openroad -python -no_splash scripts/iso_wire_diff.py BEFORE.odb AFTER.odb`.
Each regular net's wire is read as the sorted list of its shapes (layer or via
and box); a net whose list differs, that exists in one database only, or that
has a wire in one only, is counted as routed again. Special nets are left out:
the ECO stage connects supplies with global_connect and does not route them.
The script fails when a database cannot be read or holds no routed net.
"""

import os
import sys

import odb


def wires(path):
    if not os.path.isfile(path):
        sys.exit(f"iso_wire_diff: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"iso_wire_diff: cannot read {path}")
    block = db.getChip().getBlock()
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            result[net.getName()] = None
            continue
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    kind = "via " + via.getName()
                else:
                    kind = shape.getTechLayer().getName()
                shapes.append((kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        result[net.getName()] = sorted(shapes)
    if not any(value for value in result.values()):
        sys.exit(f"iso_wire_diff: no routed net in {path}")
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: iso_wire_diff.py BEFORE.odb AFTER.odb")
    before = wires(sys.argv[1])
    after = wires(sys.argv[2])
    changed = sorted(name for name in after if name in before and before[name] != after[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    for name in changed:
        print(f"changed {name}")
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")
    print(f"nets routed again: {len(changed) + len(added)} ({len(changed)} changed, {len(added)} new); "
          f"{len(removed)} nets removed; {len(after)} regular nets after")


main()
