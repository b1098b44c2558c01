# Carnallite-DMM floorplan, written as a DEF for the flow's floorplan step
#
# Run as: openroad -python -exit flow/floorplan.py 1_synth.odb floorplan.def floorplan.rpt

import math
import os
import re
import sys

import odb
import openroad

UTILIZATION = 0.50
ASPECT = 5.0
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
SITE = "asap7sc7p5t"

# The core edges sit on the row grid and on the M4 track grid (pitch 0.048), so that macros
# flush with the north edge have their M4 pins on tracks. Eight rows (2.16 um) meet both.
GRID_Y = 8 * ROW_HEIGHT
GRID_X = 40 * SITE_WIDTH
MARGIN = 2.16

PIN_CHANNEL = 8.0
CENTRE_GAP_MIN = 30.0
SOUTH_BAND = 12 * ROW_HEIGHT
SOUTH_BAND_DENSITY = 50.0

M4_PITCH = 0.048
M5_PITCH = 0.048
TRACK_OFFSET = 0.012
STEP_PIN_PITCH = 4 * M5_PITCH
SOUTH_PIN_PITCH = 8 * M5_PITCH
WEST_PIN_PITCH = 12 * M4_PITCH
CLOCK_PIN_HEIGHT = 15.0
PIN_LENGTH = 0.192
PIN_WIDTH = 0.024


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def on_track(value, pitch):
    return snap(value - TRACK_OFFSET, pitch) + TRACK_OFFSET


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def indices(name):
    return [int(text) for text in re.findall(r"\[(\d+)\]", name.replace("\\", ""))]


def scan_master(db, master):
    # The scan swap after floorplan replaces DFFHQNxN by SDFHxN, so the core is sized for those
    name = master.getName()
    if name.startswith("DFFHQN"):
        return db.findMaster(name.replace("DFFHQN", "SDFH", 1))
    return master


def write_floorplan_def(block, path):
    # Only the macros, pins, rows and blockages go into the DEF. The flow reads it after
    # removing dead logic, so cells and nets named in it might no longer exist.
    odb.write_def(block, path + ".full")
    with open(path + ".full") as full:
        lines = full.readlines()
    os.remove(path + ".full")
    macros = {inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    kept = []
    section = None
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
            if section == "COMPONENTS":
                kept.append(f"COMPONENTS {len(macros)} ;\n")
            continue
        if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"], ["END", "SPECIALNETS"]):
            if section == "COMPONENTS":
                kept.append(line)
            section = None
            continue
        if section == "COMPONENTS":
            if len(words) > 1 and words[0] == "-" and words[1] in macros:
                kept.append(line)
        elif section is None:
            kept.append(line)
    with open(path, "w") as out:
        out.writelines(kept)


def main():
    synth_odb, def_path, report_path = sys.argv[1:4]

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(synth_odb)
    db = design.getDb()
    block = design.getBlock()
    tcl = design.evalTclString
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return int(round(value * dbu))

    # Scan netlist area
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    banks = []
    buffers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            if master.getName() == "fakeram_256x64":
                banks.append(inst)
            elif master.getName() == "fakeregfile_128x64":
                buffers.append(inst)
            else:
                raise SystemExit(f"unexpected macro {inst.getName()} ({master.getName()})")
            continue
        swapped = scan_master(db, master)
        if swapped is None:
            raise SystemExit(f"no scan flop for {master.getName()}")
        if swapped != master:
            flops += 1
        cell_area += swapped.getWidth() * swapped.getHeight() / dbu / dbu
    if len(banks) != 8 or len(buffers) != 6:
        raise SystemExit(f"expected 8 banks and 6 buffers, found {len(banks)} and {len(buffers)}")

    # Outline
    # A level given a die (DMM_DIE_UM, width and height) keeps it, whatever its netlist's area
    die = os.environ.get("DMM_DIE_UM", "").split()
    if die:
        die_width, die_height = (float(value) for value in die)
        core_width = die_width - 2 * MARGIN
        core_height = die_height - 2 * MARGIN
        if abs(snap(core_width, GRID_X) - core_width) > 1e-6 or abs(snap(core_height, GRID_Y) - core_height) > 1e-6:
            raise SystemExit(f"die {die_width} x {die_height} um is off the core grid")
    else:
        core_area = (cell_area + macro_area) / UTILIZATION
        core_height = snap(math.sqrt(core_area / ASPECT), GRID_Y)
        core_width = snap_up(core_area / core_height, GRID_X)
        die_width = core_width + 2 * MARGIN
        die_height = core_height + 2 * MARGIN
    core_left = MARGIN
    core_right = MARGIN + core_width
    core_top = MARGIN + core_height
    tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
        f" -core_area {{{core_left:.3f} {MARGIN:.3f} {core_right:.3f} {core_top:.3f}}} -site {SITE}")
    tcl("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

    # Macro row
    # Banks go by their index, buffers by epoch and copy. Epoch A (0) takes the west half, with
    # copies 0 and 1 facing each other and copy 2, which feeds the drain, facing the centre gap.
    banks.sort(key=lambda inst: (indices(inst.getName()), inst.getName()))
    buffers.sort(key=lambda inst: (indices(inst.getName()), inst.getName()))
    bank = banks[0].getMaster()
    buffer = buffers[0].getMaster()
    bank_width = bank.getWidth() / dbu
    buffer_width = buffer.getWidth() / dbu
    west_buffers = buffers[:3]
    east_buffers = buffers[3:]

    # Facing pairs put the mirrored macro (pins on its east edge) west of the upright one.
    # Back-to-back neighbours abut, since neither edge has pins. The banks stand at both ends,
    # each bank pair two pin channels from the next, and what the row leaves over widens the
    # centre gap, where the strip's east-west traffic converges on the step port, the hit check
    # and the commit sequencer.
    step_pins = sorted((t for t in block.getBTerms() if t.getName().startswith("step_")),
                       key=lambda t: bus_key(t.getName()))
    centre_gap_min = max(CENTRE_GAP_MIN, snap_up(len(step_pins) * STEP_PIN_PITCH + 8.0, GRID_X))
    pair_width = 2 * bank_width + PIN_CHANNEL
    side_width = 2 * pair_width + (2 * buffer_width + PIN_CHANNEL) + buffer_width
    pair_gap = 2 * PIN_CHANNEL
    # Each macro starts on the site grid, which costs up to a site a macro.
    centre_gap = math.floor((core_width - 2 * pair_gap - 2 * side_width - 14 * SITE_WIDTH) / SITE_WIDTH) * SITE_WIDTH
    if centre_gap < centre_gap_min:
        raise SystemExit(f"core {core_width:.1f} um too narrow for the macro row")

    row = [
        (banks[0], "MY", 0.0), (banks[1], "R0", PIN_CHANNEL),
        (banks[2], "MY", pair_gap), (banks[3], "R0", PIN_CHANNEL),
        (west_buffers[0], "MY", 0.0), (west_buffers[1], "R0", PIN_CHANNEL),
        (west_buffers[2], "MY", 0.0),
        (east_buffers[2], "R0", centre_gap),
        (east_buffers[0], "MY", 0.0), (east_buffers[1], "R0", PIN_CHANNEL),
        (banks[4], "MY", 0.0), (banks[5], "R0", PIN_CHANNEL),
        (banks[6], "MY", pair_gap), (banks[7], "R0", PIN_CHANNEL),
    ]
    x = core_left
    placed = []
    for inst, orient, gap in row:
        master = inst.getMaster()
        width = master.getWidth() / dbu
        height = master.getHeight() / dbu
        x = snap_up(x + gap, SITE_WIDTH)
        inst.setOrient(orient)
        inst.setLocation(um(x), um(core_top - height))
        inst.setPlacementStatus("FIRM")
        placed.append((inst, x, width, height, gap))
        x += width
    if x > core_right + 1e-6:
        raise SystemExit("macro row overruns the core")

    # Pin channels
    # Soft blockages keep global placement out of the channels between facing macros and leave
    # them to the repair buffers and hold buffers at the macro pins.
    for (_, west_x, west_width, west_height, _), (_, east_x, _, east_height, gap) in zip(placed, placed[1:]):
        if abs(gap - PIN_CHANNEL) > 1e-6:
            continue
        bottom = core_top - min(west_height, east_height)
        channel = odb.dbBlockage_create(block, um(west_x + west_width), um(bottom), um(east_x), um(core_top))
        channel.setSoft()

    # South band kept below full density for the repeaters of the I/O ECO
    band = odb.dbBlockage_create(block, um(core_left), um(MARGIN), um(core_right), um(MARGIN + SOUTH_BAND))
    band.setMaxDensity(SOUTH_BAND_DENSITY)

    # Pins
    def place(term, layer, x_center, y_center):
        size = f"{PIN_WIDTH} {PIN_LENGTH}" if layer == "M5" else f"{PIN_LENGTH} {PIN_WIDTH}"
        tcl(f"place_pin -pin_name {{{term.getName()}}} -layer {layer}"
            f" -location {{{x_center:.3f} {y_center:.3f}}} -pin_size {{{size}}} -force_to_die_boundary")

    # Step bus, centred on the north edge over the centre gap
    order = ("step_rd0", "step_wr", "step_boundary", "step_rd1")
    step_pins.sort(key=lambda t: (next(i for i, prefix in enumerate(order) if t.getName().startswith(prefix)),
                                  bus_key(t.getName())))
    centre = (core_left + core_right) / 2
    start = centre - (len(step_pins) - 1) * STEP_PIN_PITCH / 2
    for i, term in enumerate(step_pins):
        place(term, "M5", on_track(start + i * STEP_PIN_PITCH, M5_PITCH), die_height - PIN_LENGTH / 2)

    # Responses and status, west third of the south edge, ending at its east end
    south_pins = sorted((t for t in block.getBTerms() if t.getName().startswith(("resp", "stat_"))),
                        key=lambda t: (not t.getName().startswith("resp"), bus_key(t.getName())))
    end = on_track(core_left + core_width / 3 - 2.0, M5_PITCH)
    start = end - (len(south_pins) - 1) * SOUTH_PIN_PITCH
    if start < core_left:
        raise SystemExit("south pins do not fit in the west third")
    for i, term in enumerate(south_pins):
        place(term, "M5", start + i * SOUTH_PIN_PITCH, PIN_LENGTH / 2)

    # Clock, reset and scan on the west edge, below the macro row
    # Each chain's input and output sit together, and the clock stands apart at its own height.
    west_pins = []
    for chain in range(8):
        west_pins += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    west_pins += ["scan_en", "rst_n"]
    y = MARGIN + 1.0
    for name in west_pins:
        term = block.findBTerm(name)
        if term is None:
            raise SystemExit(f"no port {name}")
        place(term, "M4", PIN_LENGTH / 2, on_track(y, M4_PITCH))
        y += WEST_PIN_PITCH
    if y > CLOCK_PIN_HEIGHT - 1.0:
        raise SystemExit("west pins run into the clock pin")
    place(block.findBTerm("clk"), "M4", PIN_LENGTH / 2, on_track(CLOCK_PIN_HEIGHT, M4_PITCH))

    unplaced = [t.getName() for t in block.getBTerms() if t.getFirstPinPlacementStatus() in ("NONE", "UNPLACED")]
    if unplaced:
        raise SystemExit(f"ports without a place: {' '.join(unplaced)}")

    # The flow's floorplan step makes the tracks again, so none go into the DEF
    for grid in list(block.getTrackGrids()):
        odb.dbTrackGrid.destroy(grid)
    write_floorplan_def(block, def_path)

    lowest_macro = min(core_top - height for _, _, _, height, _ in placed)
    with open(report_path, "w") as report:
        report.write(f"scan_netlist_cell_area_um2 {cell_area:.1f}\n")
        report.write(f"scan_flops {flops}\n")
        report.write(f"macro_area_um2 {macro_area:.1f}\n")
        report.write(f"core_um {core_width:.3f} x {core_height:.3f}\n")
        report.write(f"die_um {die_width:.3f} x {die_height:.3f}\n")
        report.write(f"utilization {(cell_area + macro_area) / (core_width * core_height):.3f}\n")
        report.write(f"centre_gap_um {centre_gap:.2f}\n")
        report.write(f"bank_pair_gap_um {pair_gap:.2f}\n")
        report.write(f"cell_band_under_banks_um {lowest_macro - MARGIN:.2f}\n")
        for inst, x, width, height, _ in placed:
            report.write(f"macro {inst.getName()} {inst.getOrient()} x {x:.3f} width {width:.2f}\n")
    print(open(report_path).read())


main()
