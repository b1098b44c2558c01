# Carnallite-DMM ECO revisions: changed instances against the 2% limit, the spare cells, and the boundary
#
# Run as: openroad -python -no_init -exit eco/count_changes.py BASE.odb ECO.odb [--moved-ports PREFIX|none]
# The I/O ECO moves the response pins (the default prefix resp); with none, every pin must stay.

import os
import sys

import odb

LIMIT = 0.02


def physical(master):
    # Taps, fill and decaps have no signal pin, and fill is placed again around every change
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL eco_cells: no database {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def instances(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical(master):
            continue
        found[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient(), master.isBlock())
    return found


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[bterm.getName()] = sorted(shapes)
    return found


arguments = sys.argv[1:]
MOVED_PORTS = "resp"
if len(arguments) == 4 and arguments[2] == "--moved-ports":
    MOVED_PORTS = None if arguments[3] == "none" else arguments[3]
    arguments = arguments[:2]
if len(arguments) != 2:
    print("FAIL eco_cells: usage: count_changes.py BASE.odb ECO.odb [--moved-ports PREFIX|none]")
    sys.exit(1)
base_block = load(arguments[0])
eco_block = load(arguments[1])
failed = False

# Instances
base = instances(base_block)
eco = instances(eco_block)
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
kept = set(base) & set(eco)
resized = sorted(name for name in kept if base[name][0] != eco[name][0])
moved = sorted(name for name in kept if base[name][1:3] != eco[name][1:3])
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
    failed = True
else:
    print(f"PASS eco_cells: {len(changed)} instances changed, within 2% of {len(base)}")

# Macros
macros_changed = sorted(name for name in changed if name in base and base[name][3])
if macros_changed:
    print(f"FAIL eco_macros: {len(macros_changed)} macros moved or changed, such as {macros_changed[0]}")
    failed = True
else:
    print(f"PASS eco_macros: {sum(1 for item in base.values() if item[3])} macros unchanged")

# Spare cells
# Every spare of the start database keeps its master and place, and every spare that the start
# database leaves unused (its outputs open) keeps every signal input on its group's tie net and its
# outputs open.
def spares(block):
    found = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        group = name.split("_")[1]
        outputs_open = all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal())
        tied = all(
            iterm.getNet() is not None and iterm.getNet().getName() == f"spare_{group}_tie_low"
            for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL"
            and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")
        )
        found[name] = (inst.getMaster().getName(), inst.getLocation(), outputs_open and tied)
    return found


base_spares = spares(base_block)
eco_spares = spares(eco_block)
unused = sorted(name for name, item in base_spares.items() if item[2])
spares_changed = sorted(
    name for name, item in base_spares.items()
    if name not in eco_spares or eco_spares[name][:2] != item[:2] or (item[2] and not eco_spares[name][2])
)
print(f"eco_spares {len(base_spares)} unused_logic {len(unused)} changed {len(spares_changed)}")
if not base_spares:
    print("FAIL eco_spares: the start database has no spare cell")
    failed = True
elif spares_changed:
    print(f"FAIL eco_spares: {len(spares_changed)} spare cells moved, resized, removed or taken into use, such as {spares_changed[0]}")
    for name in spares_changed[:5]:
        print(f"  {name}")
    failed = True
else:
    print(f"PASS eco_spares: {len(base_spares)} spare cells in place, the {len(unused)} unused logic spares still tied with outputs open")

# Pins
# The response pins keep their layer, size and order and move along the edge by one common offset.
# Every other pin keeps its shapes.
base_pins = pins(base_block)
eco_pins = pins(eco_block)
if set(base_pins) != set(eco_pins):
    print(f"FAIL eco_pins: the port lists differ ({sorted(set(base_pins) ^ set(eco_pins))[:3]})")
    failed = True
elif MOVED_PORTS is None:
    changed_pins = sorted(name for name in base_pins if base_pins[name] != eco_pins[name])
    if changed_pins:
        print(f"FAIL eco_pins: {len(changed_pins)} pins changed, such as {changed_pins[0]}")
        failed = True
    else:
        print(f"PASS eco_pins: all {len(base_pins)} pins unchanged")
else:
    others = sorted(name for name in base_pins if not name.startswith(MOVED_PORTS) and base_pins[name] != eco_pins[name])
    offsets = set()
    for name in base_pins:
        if not name.startswith(MOVED_PORTS):
            continue
        before, after = base_pins[name], eco_pins[name]
        if len(before) != 1 or len(after) != 1:
            offsets.add(None)
            continue
        layer, x0, y0, x1, y1 = before[0]
        new_layer, new_x0, new_y0, new_x1, new_y1 = after[0]
        if new_layer != layer or new_x1 - new_x0 != x1 - x0 or new_y0 != y0 or new_y1 != y1:
            offsets.add(None)
        else:
            offsets.add(new_x0 - x0)
    moved_pins = [name for name in base_pins if name.startswith(MOVED_PORTS)]
    order_before = sorted(moved_pins, key=lambda name: base_pins[name][0][1])
    order_after = sorted(moved_pins, key=lambda name: eco_pins[name][0][1])
    print(f"eco_pins_other_changed {len(others)}")
    print(f"eco_pins_moved {len(moved_pins)} offsets_um {sorted(offset / 1000.0 for offset in offsets if offset is not None)}")
    if others:
        print(f"FAIL eco_pins: {len(others)} pins outside the response bus changed, such as {others[0]}")
        failed = True
    elif len(offsets) != 1 or None in offsets or order_before != order_after:
        print("FAIL eco_pins: the response pins did not move by one offset on their own layer and size, in their order")
        failed = True
    else:
        print(f"PASS eco_pins: {len(moved_pins)} response pins moved by {offsets.pop() / 1000.0:.3f} um in their order, every other pin unchanged")

sys.exit(1 if failed else 0)
