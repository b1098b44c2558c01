#!/usr/bin/env python3
"""Hold a placed database and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py DATABASE.odb [--synth 1_synth.odb] [--floorplan 2_floorplan.odb]
                          [--chains scan_chains.txt] [--settings flow/config.mk] [--selftest]

The synthesized and floorplan databases and the chain list default to the files beside
DATABASE.odb. The script
needs odb, so from any other Python it starts itself again under `openroad -python`. It prints one
line per rule and exits with 1 on any FAIL or on any input that it cannot read.

A settings file with MAX_ROUTING_LAYER = M8 must fail max_routing_layer. --selftest damages the
database in memory (a bank 5 um off the north edge, a buffer turned to R180, the clock pin at
40 um) and the settings (M8), and exits with 1 unless each damage fails its rule.

Tolerances: the scan netlist fills 50 +- 2% of the core, because the core is rounded up to the row
and track grid; the core aspect is 5:1 +- 5%; the clock pin is 15 +- 1.5 um above the die's south
edge; the step bus is centred within 2% of the die width; the south band is filled to at most its
blockage's limit + 10 points.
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

BANK = "fakeram_256x64"
BUFFER = "fakeregfile_128x64"
CHAINS = 8
START_UTILIZATION = 50.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.05
CLOCK_PIN_HEIGHT = 15.0
CLOCK_PIN_TOLERANCE = 1.5
CENTRE_TOLERANCE = 0.02
BAND_TOLERANCE = 10.0
PAIR_GAP = 16.0
ROUTING_LAYER = "M7"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
FOLLOWERS = re.compile(r"^(BUF|HB)")


class Unreadable(Exception):
    pass


class Checker:
    def __init__(self):
        self.results = []

    def rule(self, name, passed, figure):
        self.results.append((name, bool(passed)))
        print(f"{'PASS' if passed else 'FAIL'} {name:22s} {figure}")

    def failed(self):
        return [name for name, passed in self.results if not passed]


def load(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return db, chip.getBlock()


def read_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no settings file {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no chain list {path}")
    chains = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"chain (\d+) length (\d+)$", text)
        if match:
            if int(match.group(1)) != len(chains):
                raise Unreadable(f"{path}:{number}: chain {match.group(1)} out of order")
            chains.append((int(match.group(2)), []))
        elif chains and " " not in text:
            chains[-1][1].append(text)
        else:
            raise Unreadable(f"{path}:{number}: cannot parse '{text}'")
    for index, (length, names) in enumerate(chains):
        if length != len(names):
            raise Unreadable(f"{path}: chain {index} says length {length} and lists {len(names)} flops")
    return [names for _, names in chains]


def width(box):
    return box.xMax() - box.xMin()


def height(box):
    return box.yMax() - box.yMin()


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def um(value, dbu):
    return value / dbu


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        yield inst


def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_SPACER":
            area += master.getWidth() * master.getHeight()
    return 100.0 * area / (core.dx() * core.dy())


def legalized(block):
    rows = {}
    for site_row in block.getRows():
        x, y = site_row.getOrigin()
        rows[y] = (x, site_row.getSite().getWidth())
    for inst in std_cells(block):
        x, y = inst.getLocation()
        if y not in rows or (x - rows[y][0]) % rows[y][1]:
            return False
    return True


def macros(block):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


def pin_side(inst):
    # Mean x of the macro's signal pins, as a fraction of its width from its west edge
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        xs.append(iterm.getBBox().xCenter())
    if not xs:
        raise Unreadable(f"macro {inst.getName()} has no signal pins")
    return (sum(xs) / len(xs) - box.xMin()) / width(box)


def scan_netlist_area(block):
    # Cells of the synthesized netlist, each plain flop counted as the SDFH that replaces it
    db = block.getDb()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("DFFHQN"):
            master = db.findMaster(master.getName().replace("DFFHQN", "SDFH", 1))
            if master is None:
                raise Unreadable(f"no scan flop for {inst.getMaster().getName()}")
        area += master.getWidth() * master.getHeight()
    return area


def check_outline(check, block, synth_block, dbu):
    core = block.getCoreArea()
    aspect = core.dx() / core.dy()
    check.rule("core_aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
               f"{um(core.dx(), dbu):.2f} x {um(core.dy(), dbu):.2f} um, {aspect:.2f}:1 (5:1 +- 5%)")

    cells = list(std_cells(block))
    unplaced = sum(1 for inst in cells if not inst.isPlaced())
    check.rule("cells_placed", cells and unplaced == 0, f"{len(cells)} standard cells, {unplaced} not placed")

    start = 100.0 * scan_netlist_area(synth_block) / (core.dx() * core.dy())
    check.rule("utilization_start", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"scan netlist {start:.1f}% of the core (50 +- {UTILIZATION_TOLERANCE:.0f}), "
               f"this database {utilization(block):.1f}%")


def check_macros(check, block, dbu, settings):
    row = macros(block)
    banks = [inst for inst in row if inst.getMaster().getName() == BANK]
    buffers = [inst for inst in row if inst.getMaster().getName() == BUFFER]
    check.rule("macro_count", len(banks) == 8 and len(buffers) == 6 and len(row) == 14,
               f"{len(banks)} banks, {len(buffers)} buffers, {len(row)} macros (8, 6, 14)")
    if not row:
        return

    core = block.getCoreArea()
    offsets = [core.yMax() - inst.getBBox().yMax() for inst in row]
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in row)
    worst = max(offsets, key=abs)
    check.rule("macro_north_flush", all(offset == 0 for offset in offsets) and fixed,
               f"largest offset from the north core edge {um(worst, dbu):.3f} um, all fixed: {fixed}")

    # Facing pairs read MY R0 MY R0 from west to east, with every macro's pins on the edge
    # towards its partner
    orients = [inst.getOrient() for inst in row]
    sequence = all(orient == ("MY" if i % 2 == 0 else "R0") for i, orient in enumerate(orients))
    facing = True
    channels = []
    for i in range(0, len(row) - 1, 2):
        west, east = row[i], row[i + 1]
        facing = facing and pin_side(west) > 0.5 and pin_side(east) < 0.5
        channels.append(um(east.getBBox().xMin() - west.getBBox().xMax(), dbu))
    channel_text = f"{min(channels):.2f} to {max(channels):.2f} um" if channels else "none"
    check.rule("macro_orientation", sequence and facing and len(row) % 2 == 0,
               f"{' '.join(orients)}; pins facing: {facing}; channels {channel_text}")

    # Banks count as side by side when no other macro and less than two pin channels lie between
    longest = 0
    run = 0
    previous = None
    for inst in row:
        if inst.getMaster().getName() != BANK:
            run = 0
            previous = None
            continue
        if previous is not None and inst.getBBox().xMin() - previous.getBBox().xMax() < PAIR_GAP * dbu:
            run += 1
        else:
            run = 1
        longest = max(longest, run)
        previous = inst
    check.rule("banks_side_by_side", 0 < longest <= 2, f"at most {longest} banks side by side (2)")

    # Rows cut back by the halo around every macro, and no cell inside it
    try:
        halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    except ValueError:
        raise Unreadable("MACRO_ROWS_HALO_X or _Y is not a number")
    keepouts = []
    for inst in row:
        box = inst.getBBox()
        keepouts.append((box.xMin() - round(halo_x * dbu) + 1, box.yMin() - round(halo_y * dbu) + 1,
                         box.xMax() + round(halo_x * dbu) - 1, box.yMax() + round(halo_y * dbu) - 1))

    def inside(box):
        return any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0
                   for x0, y0, x1, y1 in keepouts)

    rows_inside = sum(1 for site_row in block.getRows() if inside(site_row.getBBox()))
    cells_inside = sum(1 for inst in std_cells(block) if inst.isPlaced() and inside(inst.getBBox()))
    # Global placement leaves cells off the rows, so cells are judged only once they are legalized
    legal = legalized(block)
    check.rule("macro_keepout", halo_x > 0 and halo_y > 0 and rows_inside == 0 and (cells_inside == 0 or not legal),
               f"halo {halo_x} x {halo_y} um; rows inside {rows_inside}, cells inside {cells_inside}"
               f"{'' if legal else ' (not legalized, cells not judged)'}")

    # Soft blockages over the pin channels of facing pairs
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    open_channels = 0
    for i in range(0, len(row) - 1, 2):
        west, east = row[i].getBBox(), row[i + 1].getBBox()
        if east.xMin() - west.xMax() > 2 * width(west):
            continue
        covered = any(box.xMin() <= west.xMax() and box.xMax() >= east.xMin() for box in soft)
        open_channels += not covered
    check.rule("pin_channel_blockages", open_channels == 0, f"{open_channels} pin channels without a soft blockage")


def pin_box(term):
    pins = term.getBPins()
    if not pins or not pins[0].getBoxes():
        raise Unreadable(f"port {term.getName()} has no pin shape")
    return pins[0].getBoxes()[0]


def check_pins(check, block, dbu, responses):
    die = block.getDieArea()
    terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    unplaced = [name for name, term in terms.items() if term.getFirstPinPlacementStatus() in ("NONE", "UNPLACED")]
    check.rule("pins_placed", not unplaced and terms, f"{len(terms)} ports, {len(unplaced)} without a place")
    if unplaced:
        return

    boxes = {name: pin_box(term) for name, term in terms.items()}
    step = [name for name in terms if name.startswith("step_")]
    north = all(boxes[name].yMax() == die.yMax() for name in step)
    centre = (min(boxes[n].xMin() for n in step) + max(boxes[n].xMax() for n in step)) / 2 if step else 0
    offset = um(centre - (die.xMin() + die.xMax()) / 2, dbu)
    check.rule("pins_step_north", len(step) == 114 and north and abs(offset) <= CENTRE_TOLERANCE * um(die.dx(), dbu),
               f"{len(step)} step_* pins (114), north edge: {north}, centre {offset:+.2f} um from the die centre")

    # The ECO moves the responses to the east third, and the status pins stay in the west third
    third = um(die.dx(), dbu) / 3
    south = [name for name in terms if name.startswith(("resp", "stat_")) and (responses == "west" or name.startswith("stat_"))]
    on_edge = all(boxes[name].yMin() == die.yMin() for name in south)
    east_end = max(um(boxes[name].xMax() - die.xMin(), dbu) for name in south) if south else 0
    count = 137 if responses == "west" else 7
    check.rule("pins_south_west_third", len(south) == count and on_edge and east_end <= third,
               f"{len(south)} {'resp*/stat_*' if responses == 'west' else 'stat_*'} pins ({count}), south edge: {on_edge}, "
               f"east end at {east_end:.2f} of {third:.2f} um")
    if responses == "east":
        moved = [name for name in terms if name.startswith("resp")]
        on_edge = all(boxes[name].yMin() == die.yMin() for name in moved)
        west_end = min(um(boxes[name].xMin() - die.xMin(), dbu) for name in moved) if moved else 0
        check.rule("pins_south_east_third", len(moved) == 130 and on_edge and west_end >= 2 * third,
                   f"{len(moved)} resp* pins (130), south edge: {on_edge}, west end at {west_end:.2f} from "
                   f"{2 * third:.2f} um")

    west = [name for name in terms if name in ("clk", "rst_n", "scan_en") or name.startswith(("scan_in", "scan_out"))]
    lowest = min((inst.getBBox().yMin() for inst in macros(block)), default=die.yMax())
    on_edge = all(boxes[name].xMin() == die.xMin() for name in west)
    below = all(boxes[name].yMax() <= lowest for name in west)
    check.rule("pins_west", len(west) == 19 and on_edge and below,
               f"{len(west)} clock, reset and scan pins (19), west edge: {on_edge}, below the macro row: {below}")

    clock = boxes.get("clk")
    clock_height = um((clock.yMin() + clock.yMax()) / 2 - die.yMin(), dbu) if clock else float("nan")
    check.rule("clock_pin_height", abs(clock_height - CLOCK_PIN_HEIGHT) <= CLOCK_PIN_TOLERANCE,
               f"clk at {clock_height:.2f} um (15 +- {CLOCK_PIN_TOLERANCE})")

    layers = {pin_box(term).getTechLayer().getName() for term in terms.values()}
    high = sorted(layer for layer in layers if layer not in ROUTING_LAYERS[:ROUTING_LAYERS.index(ROUTING_LAYER) + 1])
    check.rule("pin_layers", not high, f"pins on {' '.join(sorted(layers))}")


def check_south_band(check, block, floorplan_block, dbu):
    # The flow removes the band's blockage before detailed placement, so the band is taken from
    # the floorplan database.
    core = floorplan_block.getCoreArea()
    bands = [b for b in floorplan_block.getBlockages() if not b.isSoft() and 0 < b.getMaxDensity() < 100
             and b.getBBox().yMin() <= core.yMin() and b.getBBox().xMin() <= core.xMin()
             and b.getBBox().xMax() >= core.xMax()]
    if not bands:
        check.rule("south_band", False, "no partial blockage along the south core edge in the floorplan")
        return
    band = bands[0]
    box = band.getBBox()
    area = 0
    for inst in std_cells(block):
        cell = inst.getBBox()
        if not inst.isPlaced() or cell.yMin() >= box.yMax() or cell.yMax() <= box.yMin():
            continue
        dx = min(cell.xMax(), box.xMax()) - max(cell.xMin(), box.xMin())
        dy = min(cell.yMax(), box.yMax()) - max(cell.yMin(), box.yMin())
        if dx > 0 and dy > 0:
            area += dx * dy
    density = 100.0 * area / (width(box) * height(box))
    check.rule("south_band", density <= band.getMaxDensity() + BAND_TOLERANCE,
               f"band {um(height(box), dbu):.2f} um high, limit {band.getMaxDensity():.0f}%, placed density {density:.1f}%")


def check_settings(check, settings):
    layer = settings.get("MAX_ROUTING_LAYER")
    check.rule("max_routing_layer", layer == ROUTING_LAYER, f"MAX_ROUTING_LAYER = {layer} ({ROUTING_LAYER})")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def upstream(net):
    # The net behind buffers
    while net is not None:
        source = driver(net)
        if source is None or not FOLLOWERS.match(source.getInst().getMaster().getName()):
            break
        net = source.getInst().findITerm("A").getNet()
    return net


def check_scan(check, block, chain_path):
    flops = {}
    others = []
    for inst in std_cells(block):
        master = inst.getMaster()
        name = master.getName()
        if SCAN_FLOP.match(name):
            flops[inst.getName()] = inst
        elif master.isSequential() and not name.startswith("ICG"):
            others.append(f"{inst.getName()} ({name})")
    check.rule("scan_flops", flops and not others,
               f"{len(flops)} SDFH flops, {len(others)} other registers{': ' + others[0] if others else ''}")

    try:
        chains = read_chains(chain_path)
    except Unreadable as error:
        check.rule("scan_chains", False, str(error))
        return
    listed = [name for chain in chains for name in chain]
    unknown = [name for name in listed if name not in flops]
    missing = len(set(flops) - set(listed))
    repeated = len(listed) - len(set(listed))
    broken = []
    for index, chain in enumerate(chains):
        if unknown:
            break
        port = block.findBTerm(f"scan_in[{index}]")
        expected = port.getNet() if port else None
        for name in chain:
            si = flops[name].findITerm("SI").getNet()
            if expected is None or si is None or upstream(si).getId() != expected.getId():
                broken.append(f"{index}:{name}")
                break
            expected = flops[name].findITerm("QN").getNet()
        port = block.findBTerm(f"scan_out[{index}]")
        if not broken or not broken[-1].startswith(f"{index}:"):
            out = port.getNet() if port else None
            if out is None or expected is None or upstream(out).getId() != expected.getId():
                broken.append(f"{index}:scan_out")
    lengths = [len(chain) for chain in chains]
    figure = (f"{len(chains)} chains ({CHAINS}), lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
              f"{len(unknown)} unknown, {missing} flops missing, {repeated} repeated, broken at {broken[:3] or 'none'}")
    check.rule("scan_chains", len(chains) == CHAINS and not unknown and not missing and not repeated and not broken,
               figure)


def run(block, synth_block, floorplan_block, settings, chain_path, responses="west"):
    dbu = block.getDbUnitsPerMicron()
    check = Checker()
    check_outline(check, block, synth_block, dbu)
    check_macros(check, block, dbu, settings)
    check_pins(check, block, dbu, responses)
    check_south_band(check, block, floorplan_block, dbu)
    check_settings(check, settings)
    check_scan(check, block, chain_path)
    return check


def selftest(block, synth_block, floorplan_block, settings, chain_path):
    # Each damage must make its own rule fail
    dbu = block.getDbUnitsPerMicron()
    row = macros(block)
    bank = next(inst for inst in row if inst.getMaster().getName() == BANK)
    buffer = next(inst for inst in row if inst.getMaster().getName() == BUFFER)
    results = []

    def attempt(label, rule, damaged_settings=settings):
        print(f"--- selftest: {label}")
        failed = run(block, synth_block, floorplan_block, damaged_settings, chain_path).failed()
        results.append((label, rule, rule in failed))

    def move(inst, location, orient):
        # A fixed instance must be unfixed to move
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient(orient)
        inst.setLocation(*location)
        inst.setPlacementStatus(status)

    x, y = bank.getLocation()
    move(bank, (x, y - 5 * dbu), bank.getOrient())
    attempt("bank moved 5 um south", "macro_north_flush")
    move(bank, (x, y), bank.getOrient())

    banks = [inst for inst in row if inst.getMaster().getName() == BANK]
    location = banks[2].getLocation()
    move(banks[2], (location[0] - 8 * dbu, location[1]), banks[2].getOrient())
    attempt("third bank moved 8 um west", "banks_side_by_side")
    move(banks[2], location, banks[2].getOrient())

    location, orient = buffer.getLocation(), buffer.getOrient()
    move(buffer, location, "R180")
    attempt("buffer turned to R180", "macro_orientation")
    move(buffer, location, orient)

    pin = block.findBTerm("clk").getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    x0, y0, x1, y1 = corners(box)
    odb.dbBox.destroy(box)
    moved = odb.dbBox_create(pin, layer, x0, 40 * dbu, x1, 40 * dbu + y1 - y0)
    attempt("clock pin moved to 40 um", "clock_pin_height")
    odb.dbBox.destroy(moved)
    odb.dbBox_create(pin, layer, x0, y0, x1, y1)

    attempt("settings with M8", "max_routing_layer", dict(settings, MAX_ROUTING_LAYER="M8"))

    print("--- selftest results")
    for label, rule, seen in results:
        print(f"{'PASS' if seen else 'FAIL'} selftest {label}: {rule} {'failed' if seen else 'did not fail'}")
    return all(seen for _, _, seen in results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    parser.add_argument("--synth")
    parser.add_argument("--floorplan")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--chains")
    parser.add_argument("--responses", choices=["west", "east"], default="west")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.database))

    try:
        _, block = load(args.database)
        _, synth_block = load(args.synth or os.path.join(folder, "1_synth.odb"))
        _, floorplan_block = load(args.floorplan or os.path.join(folder, "2_floorplan.odb"))
        settings = read_settings(args.settings)
        chain_path = args.chains or os.path.join(folder, "scan_chains.txt")
        if args.selftest:
            return 0 if selftest(block, synth_block, floorplan_block, settings, chain_path) else 1
        failed = run(block, synth_block, floorplan_block, settings, chain_path, args.responses).failed()
    except Unreadable as error:
        print(f"FAIL unreadable input: {error}")
        return 1
    print(f"{'FAIL' if failed else 'PASS'} check_floorplan: {len(failed)} rules failed {' '.join(failed)}")
    return 1 if failed else 0


sys.exit(main())
