# Classes of the rule engine's markers that eco/rule_count.tcl wrote for a routed database
#
# Run as: openroad -python -no_init -exit eco/rule_classes.py DATABASE.odb REPORT_FOLDER
#
# Each marker is compared with the metal of the nets that it names, rebuilt from their wires:
#   own metal   a marker of one net whose spot lies inside that net's own metal, or a corner
#               spacing whose corner the same net's metal fills, so that the merged shape has
#               no gap, end or corner there
#   edge only   a marker whose region has no area: the other shape only touches it
#   other       the rest, listed one a line

import collections
import glob
import os
import re
import sys

import odb

MARKER = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def markers(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, "full_*.rpt"))):
        for text in open(path).read().split("violation type:")[1:]:
            rule = text.split("\n")[0].strip()
            box = MARKER.search(text)
            sources = re.search(r"srcs:(.*)", text).group(1).split()
            found.append({
                "rule": rule,
                "box": [round(float(value) * 1000) for value in box.groups()[:4]],
                "layer": box.group(5),
                "nets": [source[4:] for source in sources if source.startswith("net:")],
            })
    return found


def via_shapes(via, x, y):
    shapes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    return shapes


# The net's wires as rectangles: paths with their end extensions, via pads and patches
def metal(net, decoder):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    decoder.begin(wire)
    layer = None
    width = 0
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()[:3]
            if previous is not None and (previous[0], previous[1]) != (x, y):
                px, py, pe = previous
                low, high = (pe, extension) if (px, py) < (x, y) else (extension, pe)
                half = width // 2
                if py == y:
                    shapes.append((layer.getName(), min(px, x) - low, y - half, max(px, x) + high, y + half))
                else:
                    shapes.append((layer.getName(), x - half, min(py, y) - low, x + half, max(py, y) + high))
            previous = (x, y, extension)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if previous is not None:
                shapes.extend(via_shapes(via, previous[0], previous[1]))
                other = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()
                layer = other
                width = other.getWidth()
        elif opcode == odb.dbWireDecoder.RECT and previous is not None:
            first = decoder.getJunctionId()
            x0, y0, x1, y1 = [wire.getData(first + i) for i in range(4)]
            shapes.append((layer.getName(), previous[0] + x0, previous[1] + y0, previous[0] + x1, previous[1] + y1))
    return shapes


def inside(shapes, layer, x, y):
    return any(name == layer and x0 <= x <= x1 and y0 <= y <= y1 for name, x0, y0, x1, y1 in shapes)


def covered_quadrants(shapes, layer, x, y):
    return sum(inside(shapes, layer, x + dx, y + dy) for dx in (-2, 2) for dy in (-2, 2))


def classify(marker, nets):
    x0, y0, x1, y1 = marker["box"]
    layer = marker["layer"]
    if x0 == x1 or y0 == y1:
        return "edge only"
    shapes = [nets[name] for name in marker["nets"]]
    if len(shapes) == 1 and inside(shapes[0], layer, (x0 + x1) / 2, (y0 + y1) / 2):
        return "own metal"
    if len(shapes) == 2 and marker["rule"] == "Corner Spacing":
        for first, second in (((x0, y0), (x1, y1)), ((x1, y1), (x0, y0)), ((x0, y1), (x1, y0)), ((x1, y0), (x0, y1))):
            a = covered_quadrants(shapes[0], layer, *first)
            b = covered_quadrants(shapes[1], layer, *second)
            if a and b:
                return "own metal" if (a, b) != (1, 1) else "other"
    return "other"


def main():
    if len(sys.argv) != 3:
        print("usage: rule_classes.py DATABASE.odb REPORT_FOLDER")
        sys.exit(2)
    found = markers(sys.argv[2])
    if not found and not glob.glob(os.path.join(sys.argv[2], "full_*.rpt")):
        print(f"RULES no reports in {sys.argv[2]}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    decoder = odb.dbWireDecoder()
    nets = {}
    for marker in found:
        for name in marker["nets"]:
            if name not in nets:
                net = block.findNet(name)
                nets[name] = metal(net, decoder) if net is not None else []

    classes = collections.Counter()
    for marker in found:
        marker["class"] = classify(marker, nets)
        classes[(marker["class"], marker["rule"], marker["layer"])] += 1
    print(f"RULES markers {len(found)}")
    for (name, rule, layer), count in sorted(classes.items()):
        print(f"RULES {name}: {rule} {layer} {count}")
    for marker in found:
        if marker["class"] == "other":
            x0, y0, x1, y1 = (value / 1000 for value in marker["box"])
            print(f"RULES other {marker['rule']} {marker['layer']} ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f}) "
                  f"{' '.join(marker['nets'])}")


if __name__ == "__main__":
    main()
