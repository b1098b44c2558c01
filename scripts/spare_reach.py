#!/usr/bin/env python3
"""Distance from every logic cell to its nearest spare cell group.

Usage: spare_reach.py DATABASE.odb [--cell INSTANCE ...] [--selftest]

A group is the set of instances named spare_N_*, and its place is the mean of their centres.
Logic cells are all standard cells but taps, fill, decaps and the spares themselves. Distances are
Manhattan, from cell centre to group centre, in um. The cells in the macro pin channels, which hold
no group, are reported apart. The script exits with 1 when a cell outside them lies more than
25 um from every group, or when the spare logic cells (ties left out) are not 1 to 2% of the
standard cells. --cell prints the nearest group of the named instances, for an ECO's planning.
--selftest deletes every second group in memory and exits with 1 unless both rules then fail. The script needs odb, so from any other Python it starts itself again under
`openroad -python`.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "2", os.path.abspath(__file__)]
    os.execvp("openroad", command + sys.argv[1:])

SPARE = re.compile(r"^spare_(\d+)_")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REACH = 25.0
SHARE = (1.0, 2.0)
TIE = re.compile(r"^TIE")


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        print(f"FAIL spare_reach: no database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.selftest:
        return selftest(block)
    return measure(block, args.cell)


def selftest(block):
    for inst in list(block.getInsts()):
        match = SPARE.match(inst.getName())
        if match and int(match.group(1)) % 2 == 0:
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            odb.dbInst.destroy(inst)
    print("REACH selftest: every second spare group deleted")
    failed = measure(block, [], quiet=True)
    seen = {rule for rule in ("spare_reach", "spare_share") if rule in failed}
    for rule in ("spare_reach", "spare_share"):
        print(f"{'PASS' if rule in seen else 'FAIL'} selftest {rule}: {'failed' if rule in seen else 'did not fail'}")
    return 0 if len(seen) == 2 else 1


def measure(block, names, quiet=False):
    dbu = block.getDbUnitsPerMicron()
    members = {}
    logic = []
    masters = {}
    untouchable = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NOT_LOGIC.match(master.getName()):
            continue
        match = SPARE.match(inst.getName())
        if match:
            members.setdefault(int(match.group(1)), []).append(centre(inst, dbu))
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
            untouchable += inst.isDoNotTouch()
        else:
            logic.append((inst.getName(), centre(inst, dbu)))
    if not members or not logic:
        print(f"FAIL spare_reach: {len(members)} spare groups and {len(logic)} logic cells")
        return {"spare_reach", "spare_share"} if quiet else 1

    groups = {}
    spread = 0.0
    for group, points in members.items():
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        groups[group] = (x, y)
        spread = max(spread, max(abs(p[0] - x) + abs(p[1] - y) for p in points))

    def nearest(point):
        return min((abs(point[0] - x) + abs(point[1] - y), group) for group, (x, y) in groups.items())

    # The macro pin channels carry soft blockages, which hold no group
    channels = [(b.getBBox().xMin() / dbu, b.getBBox().yMin() / dbu, b.getBBox().xMax() / dbu, b.getBBox().yMax() / dbu)
                for b in block.getBlockages() if b.isSoft()]

    def in_channel(point):
        return any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in channels)

    reach = sorted((nearest(point)[0], name, point, in_channel(point)) for name, point in logic)
    distances = [entry[0] for entry in reach]
    outside = [entry for entry in reach if not entry[3]]
    beyond = [entry for entry in reach if entry[0] > REACH]
    cells = sum(masters.values())
    print(f"REACH {len(groups)} groups, {cells} spare cells ({untouchable} dont_touch), "
          f"farthest spare {spread:.1f} um from its group's centre")
    for name in sorted(masters):
        print(f"REACH {name:22s} {masters[name]:4d}")
    print(f"REACH {len(logic)} logic cells: max {distances[-1]:.1f} um, 99th percentile "
          f"{percentile(distances, 0.99):.1f} um, median {percentile(distances, 0.5):.1f} um, "
          f"{len(beyond)} beyond {REACH:.0f} um, {sum(1 for entry in beyond if entry[3])} of them in pin channels")
    print(f"REACH {len(outside)} outside the pin channels: max {outside[-1][0]:.1f} um, "
          f"99th percentile {percentile([entry[0] for entry in outside], 0.99):.1f} um")
    for distance, name, (x, y), _ in outside[-3:][::-1]:
        print(f"REACH far {distance:5.1f} um  {name} at {x:.2f} {y:.2f}")

    worst = outside[-1][0]
    failed = set() if worst <= REACH else {"spare_reach"}
    spares = sum(count for name, count in masters.items() if not TIE.match(name))
    share = 100.0 * spares / (len(logic) + cells)
    if not SHARE[0] <= share <= SHARE[1]:
        failed.add("spare_share")
    if quiet:
        return failed
    status = 1 if failed else 0
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            print(f"FAIL spare_reach: no instance {name}")
            status = 1
            continue
        distance, group = nearest(centre(inst, dbu))
        x, y = groups[group]
        print(f"REACH cell {name}: group spare_{group} at {x:.2f} {y:.2f}, {distance:.1f} um")
    print(f"{'FAIL' if 'spare_reach' in failed else 'PASS'} spare_reach: the farthest logic cell outside the pin "
          f"channels is {worst:.1f} um from a group (at most {REACH:.0f} um)")
    print(f"{'FAIL' if 'spare_share' in failed else 'PASS'} spare_share: {spares} spare logic cells, {share:.2f}% of "
          f"{len(logic) + cells} standard cells ({SHARE[0]:.0f} to {SHARE[1]:.0f}%)")
    return status


sys.exit(main())
