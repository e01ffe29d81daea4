# Cells added, removed and moved by an ECO, against the specification's bar of 250
# Run as: openroad -python scripts/eco_count.py BASE.odb ECO.odb
import os
import sys

import odb

LIMIT = 250


def cells(path):
    db = odb.dbDatabase.create()
    if not os.path.exists(path) or odb.read_db(db, path) is None:
        return None
    table = {}
    for inst in db.getChip().getBlock().getInsts():
        connections = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                                   for iterm in inst.getITerms() if iterm.getNet() is not None))
        table[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 connections)
    return table


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python scripts/eco_count.py BASE.odb ECO.odb")
        return 2
    base_path, eco_path = sys.argv[1:]
    base = cells(base_path)
    eco = cells(eco_path)
    for path, table in ((base_path, base), (eco_path, eco)):
        if table is None:
            print(f"ECO COUNT FAIL: cannot read {path}")
            return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    moved = sorted(name for name in kept if base[name][1:3] != eco[name][1:3])
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    # Rewired cells are neither added nor moved, so they stay outside the bar.
    rewired = sorted(name for name in kept if base[name][3] != eco[name][3])

    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names[:20]:
            print(f"{label} {name}")
        if len(names) > 20:
            print(f"{label} ... {len(names) - 20} more")
    total = len(added) + len(removed) + len(moved) + len(resized)
    spares = [name for name in rewired if name.startswith("spare_") and not eco[name][0].startswith("sg13g2_tie")]
    ties = [name for name in rewired if eco[name][0].startswith("sg13g2_tie")]
    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    print(f"rewired in place: {len(spares)} spares, {len(ties)} tie cells freed, "
          f"{len(rewired) - len(spares) - len(ties)} other cells")
    if total > LIMIT:
        print(f"ECO COUNT FAIL: {total} cells added, removed, moved or resized, over {LIMIT}")
        return 1
    print(f"ECO COUNT PASS: {total} cells added, removed, moved or resized, at most {LIMIT}")
    return 0


# openroad -python prints a traceback for SystemExit, so the status is set
# by os._exit once the report is out.
status = main()
sys.stdout.flush()
os._exit(status)
