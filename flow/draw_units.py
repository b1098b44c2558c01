# Carnallite-DMM layout picture: macros, standard cells by RTL unit and pins
#
# Run as: openroad -python -exit flow/draw_units.py DATABASE OUTPUT.png [LEF ...]
# A DEF needs its LEF files after the output, an .odb needs none. UNIT_PICTURE_TITLE names the
# level in the note under the legend.

import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as lay
import odb

WIDTH_PX = 1200
SIDE_MARGIN_UM = 20.0
TOP_MARGIN_UM = 9.0
PIN_MARK_UM = 3.0
PIN_MIN_WIDTH_UM = 1.0
LEGEND_ROW_PX = 18
LEGEND_COLUMNS = 3

PIN_GROUPS = ["step_", "resp", "stat_", "scan_", "clk", "rst_n"]
PIN_COLOURS = ["#1f4e9e", "#c0392b", "#8e44ad", "#16a085", "#d35400", "#2c3e50"]

UNIT_COLOURS = ["#9467bd", "#1f77b4", "#8c564b", "#2ca02c", "#17becf", "#bcbd22", "#ff7f0e",
                "#d62728", "#f06bc0", "#6b8e23", "#00008b", "#b8860b"]
MACRO_COLOURS = ["#000000", "#0050ff", "#00a000", "#a000a0"]
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
BUFFERS = "hold/repair buffers"
OTHER = "other"
SPECIAL_COLOURS = {CLOCK_TREE: "#000000", SPARES: "#00e0e0", BUFFERS: "#b0b0b0", OTHER: "#dcdcdc"}

# Names that the resizer, the hold stages and the port buffering give to the cells they add
BUFFER_PREFIXES = ("hold", "post_route_hold", "place", "rebuffer", "split", "wire", "load_slew",
                   "max_cap", "max_length", "input", "output", "fanout", "gain")
ANONYMOUS = re.compile(r"_\d+_$")
FANOUT_LIMIT = 24

SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                 "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                 "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP", "RING")


def fail(message):
    print(f"draw_units: {message}", file=sys.stderr)
    sys.exit(1)


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        if not lefs:
            fail(f"{path} is a DEF, so the LEF files must follow the output")
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        fail(f"{path} is neither an .odb nor a .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def unit_of(name):
    # The tag arrays are shown apart from the rest of write staging
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if "u_tags" in parts:
        return ".".join(parts[:parts.index("u_tags") + 1]).replace("\\", "")
    return parts[0]


def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def classify(cells):
    classes = {}
    for inst in cells:
        name = inst.getName()
        unit = unit_of(name)
        if name.startswith("spare_"):
            classes[inst] = SPARES
        elif unit is not None:
            classes[inst] = unit
        elif drives_clock(inst):
            classes[inst] = CLOCK_TREE
        elif name.startswith(BUFFER_PREFIXES):
            classes[inst] = BUFFERS
        else:
            classes[inst] = OTHER
    return classes


def infer_units(cells, macros, classes):
    # Synthesis flattens the design, so only registers, clock gates and macros keep their path and
    # the logic between them is named _123_. Such a cell takes the unit of its nearest named cell.
    # Nets over FANOUT_LIMIT pins are not followed, because a broadcast would hand one unit to
    # every cell it reaches. Buffers pass a unit on and keep their own colour.
    units = set(classes.values()) - {SPARES, CLOCK_TREE, BUFFERS, OTHER}
    label = {inst: classes[inst] for inst in cells if classes[inst] in units}
    label.update({inst: unit_of(inst.getName()) for inst in macros if unit_of(inst.getName())})
    open_cells = {inst for inst in cells
                  if (classes[inst] == OTHER and ANONYMOUS.match(inst.getName()))
                  or classes[inst] == BUFFERS}

    neighbours = collections.defaultdict(set)
    for inst in cells + macros:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            if net.getITermCount() > FANOUT_LIMIT:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour is not inst:
                    neighbours[inst].add(neighbour)

    frontier = list(label)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst in frontier:
            for neighbour in neighbours[inst]:
                if neighbour in open_cells and neighbour not in label:
                    votes[neighbour][label[inst]] += 1
        frontier = []
        for inst, counter in votes.items():
            best = max(sorted(counter), key=lambda unit: counter[unit])
            label[inst] = best
            frontier.append(inst)

    inferred = 0
    for inst in open_cells:
        if classes[inst] == OTHER and inst in label:
            classes[inst] = label[inst]
            inferred += 1
    return inferred


def pin_group(name):
    for group in PIN_GROUPS:
        if name.startswith(group):
            return group
    return "other pins"


def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def colour(text):
    return int(text.lstrip("#"), 16)


def add_text(shapes, text, x, y, halign="left", valign="center"):
    label = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
    label.halign = {"left": 0, "center": 1, "right": 2}[halign]
    label.valign = {"top": 0, "center": 1, "bottom": 2}[valign]
    shapes.insert(label)


def add_macro_label(shapes, text, box):
    # The view's own font does not turn, so the label is drawn as glyphs along the long side
    generator = kdb.TextGenerator.default_generator()
    long_side = max(box.width(), box.height())
    short_side = min(box.width(), box.height())
    sample = generator.text(text, 0.001, 1.0).bbox()
    scale = min(0.45 * short_side / (sample.height() * 0.001),
                0.85 * long_side / (sample.width() * 0.001))
    glyphs = generator.text(text, 0.001, scale)
    if box.height() > box.width():
        glyphs = glyphs.transformed(kdb.Trans.R90)
    centre = glyphs.bbox().center()
    target = kdb.DPoint(box.center().x, box.center().y) * 1000
    shapes.insert(glyphs.moved(int(target.x - centre.x), int(target.y - centre.y)))


def main():
    if len(sys.argv) < 3:
        fail("usage: draw_units.py DATABASE OUTPUT.png [LEF ...]")
    path, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    block = load(path, lefs)
    units_per_um = block.getDbUnitsPerMicron()

    def um(value):
        return value / units_per_um

    def dbox(rect):
        return kdb.DBox(um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()))

    die = block.getDieArea()
    if die.dx() == 0 or die.dy() == 0:
        fail(f"{path} has no die area")

    # Objects by query
    placed = [inst for inst in block.getInsts() if inst.isPlaced()]
    macros = [inst for inst in placed if inst.getMaster().isBlock()]
    cells = [inst for inst in placed
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in SKIPPED_TYPES]
    if not macros:
        fail(f"{path} has no placed macro")
    if not cells:
        fail(f"{path} has no placed standard cell")
    pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]

    classes = classify(cells)
    named = sum(1 for inst in cells if classes[inst] not in (SPARES, CLOCK_TREE, BUFFERS, OTHER))
    inferred = infer_units(cells, macros, classes)

    # Layers
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(block.getName())
    layer_index = {}
    styles = []

    def layer(key, fill, hollow=False, width=1):
        if key not in layer_index:
            layer_index[key] = layout.layer(len(layer_index) + 1, 0)
            styles.append((len(layer_index), fill, hollow, width))
        return top.shapes(layer_index[key])

    units = sorted(set(classes.values()) - set(SPECIAL_COLOURS))
    if len(units) > len(UNIT_COLOURS):
        fail(f"{len(units)} units and only {len(UNIT_COLOURS)} colours")
    cell_colours = dict(zip(units, UNIT_COLOURS))
    cell_colours.update(SPECIAL_COLOURS)
    masters = sorted({inst.getMaster().getName() for inst in macros})
    macro_colours = dict(zip(masters, MACRO_COLOURS * len(masters)))
    groups = sorted({pin_group(bterm.getName()) for bterm in pins},
                    key=lambda group: PIN_GROUPS.index(group) if group in PIN_GROUPS else 99)
    pin_colours = dict(zip(PIN_GROUPS, PIN_COLOURS))
    pin_colours["other pins"] = "#808080"

    # A later layer is drawn over an earlier one, so the small classes go over the units
    outline = layer("die", "#606060", hollow=True)
    outline.insert(dbox(die))
    drawn = [OTHER, BUFFERS] + units + [SPARES, CLOCK_TREE]
    cell_shapes = {cls: layer(("cell", cls), cell_colours[cls]) for cls in drawn}
    label_shapes = {master: layer(("macro label", master), macro_colours[master])
                    for master in masters}
    macro_shapes = {master: layer(("macro", master), macro_colours[master], hollow=True, width=2)
                    for master in masters}
    pin_shapes = {group: layer(("pin", group), pin_colours[group]) for group in groups}
    text_shapes = layer("text", "#000000")

    # Standard cells
    counts = collections.Counter()
    for inst in cells:
        cls = classes[inst]
        counts[cls] += 1
        cell_shapes[cls].insert(dbox(inst.getBBox()))

    # Macros
    macro_counts = collections.Counter()
    for inst in macros:
        master = inst.getMaster().getName()
        macro_counts[master] += 1
        box = dbox(inst.getBBox())
        macro_shapes[master].insert(box)
        add_macro_label(label_shapes[master], master, box)

    # Pins, drawn outwards from the die edge
    pin_counts = collections.Counter()
    pin_spans = collections.defaultdict(list)
    for bterm in pins:
        group = pin_group(bterm.getName())
        pin_counts[group] += 1
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                x = (shape.xMin() + shape.xMax()) / 2
                y = (shape.yMin() + shape.yMax()) / 2
                distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                             "south": y - die.yMin(), "north": die.yMax() - y}
                side = min(distances, key=distances.get)
                half = PIN_MIN_WIDTH_UM / 2
                if side in ("north", "south"):
                    edge = um(die.yMax() if side == "north" else die.yMin())
                    reach = PIN_MARK_UM if side == "north" else -PIN_MARK_UM
                    mark = kdb.DBox(um(x) - half, edge, um(x) + half, edge + reach)
                else:
                    edge = um(die.xMax() if side == "east" else die.xMin())
                    reach = PIN_MARK_UM if side == "east" else -PIN_MARK_UM
                    mark = kdb.DBox(edge, um(y) - half, edge + reach, um(y) + half)
                pin_shapes[group].insert(mark)
                pin_spans[(group, side)].append(um(x) if side in ("north", "south") else um(y))

    # Pin labels beside each group's span, pushed apart where groups sit close on one side
    die_box = dbox(die)
    width_um = die_box.width() + 2 * SIDE_MARGIN_UM
    um_per_px = width_um / WIDTH_PX
    row = LEGEND_ROW_PX * um_per_px
    gap = PIN_MARK_UM + 1.0
    last = {}
    for (group, side), spans in sorted(pin_spans.items(), key=lambda item: min(item[1])):
        middle = (min(spans) + max(spans)) / 2
        if side in ("west", "east"):
            middle = max(middle, last.get(side, -1e9) + 0.8 * row)
            last[side] = middle
        if side == "north":
            add_text(text_shapes, group, middle, die_box.top + gap, "center", "bottom")
        elif side == "south":
            add_text(text_shapes, group, middle, die_box.bottom - gap, "center", "top")
        elif side == "west":
            add_text(text_shapes, group, die_box.left - gap, middle, "right", "center")
        else:
            add_text(text_shapes, group, die_box.right + gap, middle, "left", "center")

    # Legend under the die
    column = width_um / LEGEND_COLUMNS
    swatch = 0.6 * row
    entries = []
    for cls in units + [CLOCK_TREE, SPARES, BUFFERS, OTHER]:
        if counts[cls]:
            entries.append((cell_shapes[cls], False, f"{cls} ({plural(counts[cls], 'cell')})"))
    for master in masters:
        entries.append((macro_shapes[master], True,
                        f"{master} ({plural(macro_counts[master], 'macro')})"))
    for group in groups:
        entries.append((pin_shapes[group], False, f"{group} ({plural(pin_counts[group], 'pin')})"))
    rows = -(-len(entries) // LEGEND_COLUMNS)
    legend_top = die_box.bottom - gap - 1.5 * row
    left = die_box.left - SIDE_MARGIN_UM + row
    for index, (shapes, hollow, text) in enumerate(entries):
        x = left + (index // rows) * column
        y = legend_top - (index % rows + 0.5) * row
        length = swatch * (1.6 if hollow else 1)
        shapes.insert(kdb.DBox(x, y - swatch / 2, x + length, y + swatch / 2))
        add_text(text_shapes, text, x + 2.4 * swatch, y)
    title = os.environ.get("UNIT_PICTURE_TITLE") or block.getName()
    notes = [f"{title} from {os.path.basename(path)}: {named:,} cells are coloured by their name, "
             f"and {inferred:,} synthesis-named cells by the nearest named cell in the netlist.",
             "The power grid, fill, taps and routing are not drawn."]
    for index, note in enumerate(notes):
        add_text(text_shapes, note, left, legend_top - (rows + 0.5 + index * 0.8) * row)
    bottom = legend_top - (rows + 0.6 + len(notes) * 0.8) * row

    # Image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, hollow, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(fill)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    target = kdb.DBox(die_box.left - SIDE_MARGIN_UM, bottom, die_box.right + SIDE_MARGIN_UM,
                      die_box.top + TOP_MARGIN_UM)
    height_px = round(WIDTH_PX * target.height() / target.width())
    view.save_image_with_options(output, WIDTH_PX, height_px, 0, 1, 0, target, False)
    if not os.path.isfile(output) or os.path.getsize(output) == 0:
        fail(f"no picture written to {output}")

    # The picture names its generator and its source
    with open(output, "rb") as image:
        data = image.read()
    text = f"Comment\0Generated by flow/draw_units.py from {os.path.basename(path)} of {title}"
    body = b"tEXt" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    end_of_header = 8 + 8 + 13 + 4
    with open(output, "wb") as image:
        image.write(data[:end_of_header] + chunk + data[end_of_header:])

    listed = units + [CLOCK_TREE, SPARES, BUFFERS, OTHER]
    summary = ", ".join(f"{cls} {counts[cls]}" for cls in listed)
    print(f"UNITS {output} {WIDTH_PX}x{height_px} macros {len(macros)} cells {len(cells)} "
          f"pins {len(pins)}: {summary}")


main()
