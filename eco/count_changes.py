# Carnallite-DMM I/O ECO: changed instances against the 2% limit
#
# Run as: openroad -python -no_init -exit eco/count_changes.py BASE.odb ECO.odb

import sys

import odb

LIMIT = 0.02


def physical(master):
    # Taps, fill and decaps have no signal pin, and fill is placed again around every change
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def instances(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical(master):
            continue
        found[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return found


base_path, eco_path = sys.argv[1:3]
base = instances(base_path)
eco = instances(eco_path)

added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
kept = set(base) & set(eco)
resized = sorted(name for name in kept if base[name][0] != eco[name][0])
moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])
changed = set(added) | set(removed) | set(resized) | set(moved)
allowed = int(LIMIT * len(base))

for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"eco_cells_{label} {len(names)}")
    for name in names[:5]:
        print(f"  {name}")
print(f"eco_cells_base {len(base)}")
print(f"eco_cells_changed {len(changed)} of {allowed} allowed ({100.0 * len(changed) / len(base):.2f}%)")
if len(changed) > allowed:
    print(f"FAIL eco_cells: {len(changed)} instances added, removed, resized or moved, over 2% of {len(base)}")
    sys.exit(1)
print(f"PASS eco_cells: {len(changed)} instances changed, within 2% of {len(base)}")
