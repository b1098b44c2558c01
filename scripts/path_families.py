#!/usr/bin/env python3
"""Failing paths of scripts/path_families.tcl grouped by path family, with their worst path's makeup.

Usage: path_families.py OUT CHECK CORNER [--libs]
"""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

# Families by endpoint, first match wins; port paths are named by the port, scan paths by SI
FAMILIES = [
    ("scan chain", r"/SI$"),
    ("drain pick", r"u_copy2\.u_regfile/r(addr|en)_in|u_commit\.(pick_|drain_row|drain_write|drained_index)"),
    ("candidate refill", r"u_commit\.(candidate_|address_bit\[\d+\]\.column)"),
    ("coalescing loop", r"u_tags\.entry\[\d+\]\.(entry_valid|entry_pending|u_gate)"),
    ("buffer write address", r"u_copy\d\.u_regfile/w(addr|en)_in"),
    ("read hit and buffer address", r"u_copy[01]\.u_regfile/r(addr|en)_in|u_hit_check\.read\d_hit_s2"),
    ("bank read mux", r"u_hit_check\.read\d_bank_s3"),
    ("buffer word", r"u_hit_check\.read\d_buffer_s3"),
    ("bank address", r"u_banks\.bank\[\d+\]\.u_bank\.u_ram/"),
    ("entry counters", r"u_commit\.(fill_count|drain_count|drain_busy)"),
    ("address map", r"u_addr_map\."),
    ("write data", r"u_write_stage\.write_data_s1|u_copy\d\.u_regfile/wdata_in"),
    ("status pipeline", r"u_hit_check\.(overrun|overflow|write_range|conflict|read\d_(valid|ok|range|serve))_s\d"),
]
PORTS = [
    ("step inputs", r"^step_"),
    ("response outputs", r"^resp"),
    ("status outputs", r"^stat_"),
    ("scan ports", r"^scan_"),
    ("reset", r"^rst_n"),
]
ORDER = [name for name, _ in FAMILIES] + [name for name, _ in PORTS] + ["other"]
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def family(check):
    start, end = check["startpoint"], check["endpoint"]
    for pin in (start, end):
        if "/" not in pin:
            for name, pattern in PORTS:
                if re.search(pattern, pin):
                    return name
    for name, pattern in FAMILIES:
        if re.search(pattern, end):
            return name
    return "other"


def ps(seconds):
    return seconds * 1e12


def um(meters):
    return meters * 1e6


def makeup(check):
    """Cell and wire delay, levels, Vt mix, span and clock arrivals of one path."""
    points = check["source_path"]
    clock = check.get("source_clock_path", [])
    launch = ps(clock[-1]["arrival"]) if clock else None
    target = check.get("target_clock_path", [])
    capture = ps(target[-1]["arrival"]) if target else None
    cell = wire = 0.0
    outside = 0.0
    levels = 0
    buffers = 0
    buffer_delay = 0.0
    vt = {"R": 0, "L": 0, "SL": 0}
    arcs = []
    if clock:
        cell += ps(points[0]["arrival"]) - launch
    else:
        outside = ps(points[0]["arrival"])
    for before, after in zip(points, points[1:]):
        delay = ps(after["arrival"] - before["arrival"])
        if before["instance"] == after["instance"] and before["instance"]:
            cell += delay
            levels += 1
            if re.match(r"(BUF|HB)", after["cell"]):
                buffers += 1
                buffer_delay += delay
            arcs.append((after["cell"], before["pin"], after["pin"], before["slew"], after.get("capacitance", 0), delay))
        else:
            wire += delay
    for point in points:
        match = VT.search(point["cell"])
        if match and point["pin"].endswith(("/Y", "/QN", "/Q", "/CON", "/SN")):
            vt[match.group(1)] += 1
    xs = [um(point["x"]) for point in points]
    ys = [um(point["y"]) for point in points]
    length = sum(abs(b - a) for a, b in zip(xs, xs[1:]))
    height = sum(abs(b - a) for a, b in zip(ys, ys[1:]))
    launch_cell = points[0]["cell"]
    return {
        "slack": ps(check["slack"]), "arrival": ps(check["data_arrival_time"]), "cell": cell, "wire": wire,
        "outside": outside, "levels": levels, "buffers": buffers, "buffer_delay": buffer_delay, "crpr": ps(check.get("crpr", 0)), "vt": vt, "x_start": xs[0], "x_end": xs[-1], "x_length": length,
        "y_length": height, "launch": launch, "capture": capture, "arcs": arcs, "launch_cell": launch_cell,
        "start": check["startpoint"], "end": check["endpoint"], "points": points,
    }


# Liberty tables, read only for the cells that the worst paths use
def group_end(text, at):
    """Index just past the group whose opening brace is at or after at."""
    depth = 0
    for brace in re.finditer(r"[{}]", text[at:]):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return at + brace.end()
    return len(text)


def liberty_cells(paths, names):
    found = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            if match.group(1) in names:
                found[match.group(1)] = text[match.start():group_end(text, match.start())]
    return found


def table_delay(body, output, related, slew, load):
    """Mean of cell_rise and cell_fall of the arc from related to output, bilinear in slew and load."""
    pin = re.search(r"pin \(%s\) \{" % re.escape(output), body)
    if not pin:
        return None
    pin_body = body[pin.start():group_end(body, pin.start())]
    for timing in re.finditer(r"timing \(\) \{", pin_body):
        block = pin_body[timing.start():group_end(pin_body, timing.start())]
        if not re.search(r'related_pin : "%s";' % re.escape(related), block):
            continue
        values = []
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                              block, re.S)
            if table:
                index_1 = [float(v) for v in table.group(1).split(",")]
                index_2 = [float(v) for v in table.group(2).split(",")]
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", table.group(3))]
                values.append(bilinear(index_1, index_2, rows, slew, load))
        if values:
            return sum(values) / len(values)
    return None


def bilinear(index_1, index_2, rows, x, y):
    def bracket(index, value):
        for k in range(len(index) - 2):
            if value < index[k + 1]:
                return k
        return len(index) - 2
    i, j = bracket(index_1, x), bracket(index_2, y)
    tx = (x - index_1[i]) / (index_1[i + 1] - index_1[i])
    ty = (y - index_2[j]) / (index_2[j + 1] - index_2[j])
    low = rows[i][j] + ty * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + ty * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + tx * (high - low)


def slvt_saving(paths, corner):
    """First-order saving of each worst path with every non-SLVT cell swapped to its SLVT twin."""
    if not os.environ.get("FLOW_HOME"):
        sys.exit("FAIL path_families: FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    names = set()
    for path in paths.values():
        for cell, *_ in path["arcs"]:
            base = VT.sub("", cell)
            names.update({cell, base + "_ASAP7_75t_SL"})
    files = [p for p in sorted(platform.glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*")) if "FAKE" not in p.name]
    if not files:
        sys.exit(f"FAIL path_families: no {corner} libraries in {platform}")
    bodies = liberty_cells(files, names)
    ratios = {}
    for name, path in paths.items():
        saved = 0.0
        for cell, before, after, slew, load, delay in path["arcs"]:
            if cell.endswith("_SL") or cell not in bodies:
                continue
            twin = VT.sub("", cell) + "_ASAP7_75t_SL"
            if twin not in bodies:
                continue
            related, output = before.rsplit("/", 1)[1], after.rsplit("/", 1)[1]
            now = table_delay(bodies[cell], output, related, ps(slew), load * 1e15)
            fast = table_delay(bodies[twin], output, related, ps(slew), load * 1e15)
            if not now or not fast:
                continue
            ratios.setdefault(VT.sub("", cell), fast / now)
            saved += delay * (1 - fast / now)
        path["slvt_saving"] = saved
    return ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("corner", choices=["SS", "FF"])
    parser.add_argument("--libs", action="store_true", help="estimate an SLVT swap of each worst path")
    parser.add_argument("--late", type=float, default=1.05, help="late clock derate of the SDC (default 1.05)")
    parser.add_argument("--early", type=float, default=0.95, help="early clock derate of the SDC (default 0.95)")
    args = parser.parse_args()

    out = Path(args.out)
    stem = f"{args.check}_{args.corner}"
    files = [out / f"{stem}.json"] + [out / f"{stem}_{group}.json" for group in ("step", "resp", "stat")]
    files.append(out / f"summary_{stem}.tsv")
    for file in files:
        if not file.is_file():
            print(f"FAIL path_families: no {file}")
            return 1
    summary = dict(zip(*[line.rstrip("\n").split("\t") for line in open(files[-1])]))
    period = float(summary["period_ps"])

    checks = []
    for file in files[:4]:
        text = file.read_text()
        if not text.strip() or text.startswith("No paths"):
            continue
        try:
            checks += json.loads(text)["checks"]
        except (ValueError, KeyError):
            print(f"FAIL path_families: cannot read the paths of {file}")
            return 1
    seen = {}
    for check in checks:
        key = check["endpoint"]
        if key not in seen or check["slack"] < seen[key]["slack"]:
            seen[key] = check
    groups = {}
    for check in seen.values():
        groups.setdefault(family(check), []).append(check)

    margin = 0.0 if args.check == "setup" else 10.0
    rows = []
    worst = {}
    swaps = set()
    for name in ORDER:
        members = groups.get(name, [])
        if not members:
            continue
        members.sort(key=lambda check: check["slack"])
        below = [check for check in members if ps(check["slack"]) < margin]
        worst[name] = makeup(members[0])
        cells = {point["instance"] for check in below for point in check["source_path"][1:]
                 if point["instance"] and not point["cell"].endswith("_SL") and VT.search(point["cell"])}
        swaps |= cells
        rows.append((name, len(below), ps(members[0]["slack"]), sum(ps(c["slack"]) for c in below if c["slack"] < 0),
                     len(cells)))
    if args.libs:
        ratios = slvt_saving(worst, args.corner)

    columns = ["family", "below", "worst_ps", "tns_ps", "cells_to_swap", "arrival_ps", "cell_ps", "wire_ps",
               "outside_ps", "levels", "buffers", "buffer_ps", "vt_R", "vt_L", "vt_SL", "x_start_um", "x_end_um", "x_length_um",
               "y_length_um", "launch_ps", "capture_ps", "crpr_ps", "skew_ps", "nominal_skew_ps", "ocv_ps", "slvt_saving_ps",
               "startpoint", "endpoint"]
    table = out / f"families_{stem}.tsv"
    listing = out / f"families_{stem}_paths.txt"
    with open(table, "w") as handle, open(listing, "w") as paths:
        handle.write("\t".join(columns) + "\n")
        for name, below, slack, tns, cells in rows:
            path = worst[name]
            # The skew that the path sees, split into the tree's nominal skew and what OCV takes.
            # The whole clock path carries the SDC's derates, so the nominal arrivals are the
            # launch over the late derate and the capture over the early one; OCV takes the
            # difference on both sides less the pessimism removed on their common part. A port's
            # clock is the SDC's budget, not a derated branch of the tree, so a port path has no split.
            # For setup the launch is late and the capture early, and a negative skew costs slack;
            # for hold the launch is early and the capture late, and a positive skew costs slack
            # (the timer's pessimism removal is negative there). OCV is what the derates cost.
            skew = nominal = ocv = None
            if path["launch"] is not None and path["capture"] is not None:
                skew = path["capture"] + path["crpr"] - path["launch"]
                if "/" in path["start"] and "/" in path["end"]:
                    if args.check == "setup":
                        nominal = path["capture"] / args.early - path["launch"] / args.late
                        ocv = nominal - skew
                    else:
                        nominal = path["capture"] / args.late - path["launch"] / args.early
                        ocv = skew - nominal
            path["skew"] = skew
            path["nominal_skew"] = nominal
            path["ocv"] = ocv
            values = [name, below, slack, tns, cells, path["arrival"], path["cell"], path["wire"], path["outside"],
                      path["levels"], path["buffers"], path["buffer_delay"], path["vt"]["R"], path["vt"]["L"], path["vt"]["SL"],
                      path["x_start"], path["x_end"], path["x_length"], path["y_length"], path["launch"],
                      path["capture"], path["crpr"], skew, nominal, ocv, path.get("slvt_saving"), path["start"],
                      path["end"]]
            handle.write("\t".join("-" if v is None else f"{v:.1f}" if isinstance(v, float) else str(v)
                                   for v in values) + "\n")

            # Worst path of the family, one line a pin
            paths.write(f"{name}: slack {slack:.1f} ps, {path['start']} -> {path['end']}\n")
            if path["launch"] is not None:
                paths.write(f"  launch clock {path['launch']:.1f} ps\n")
            before = None
            for point in path["points"]:
                delay = 0.0 if before is None else ps(point["arrival"] - before["arrival"])
                paths.write(f"  {ps(point['arrival']):7.1f} {delay:6.1f}  x {um(point['x']):6.1f}  "
                            f"{point['pin']} ({point['cell']})\n")
                before = point
            if path["capture"] is not None:
                paths.write(f"  capture clock {path['capture']:.1f} ps, CRPR {path['crpr']:.1f} ps\n")
            paths.write("\n")

    limit = "below 0 ps" if args.check == "setup" else "below 10 ps"
    print(f"{args.check} {args.corner} at {period:.0f} ps: worst {float(summary['worst_ps']):.1f} ps, "
          f"TNS {float(summary['tns_ps']):.1f} ps, {summary['failing']} failing endpoints")
    print(f"{'family':28} {limit:>11} {'worst':>7} {'TNS':>8} {'cells':>6} {'cell':>5} {'wire':>5} {'lvl':>4} "
          f"{'buf':>4} {'buf ps':>6} {'R/L/SL':>7} {'x0':>6} {'x1':>6} {'x len':>6} {'launch':>7} {'capt':>7} {'skew':>6} {'nom':>6} {'OCV':>5} {'SLVT':>6}")
    blank = lambda value: "-" if value is None else f"{value:.1f}"
    for name, below, slack, tns, cells in rows:
        path = worst[name]
        vt = "/".join(str(path["vt"][k]) for k in ("R", "L", "SL"))
        print(f"{name:28} {below:11d} {slack:7.1f} {tns:8.0f} {cells:6d} {path['cell']:5.0f} {path['wire']:5.0f} "
              f"{path['levels']:4d} {path['buffers']:4d} {path['buffer_delay']:6.0f} {vt:>7} {path['x_start']:6.1f} {path['x_end']:6.1f} "
              f"{path['x_length']:6.1f} {blank(path['launch']):>7} {blank(path['capture']):>7} "
              f"{blank(path['skew']):>6} {blank(path['nominal_skew']):>6} {blank(path['ocv']):>5} "
              f"{blank(path.get('slvt_saving')):>6}")
    if args.libs:
        print("SLVT/LVT delay ratio at the paths' own slew and load: " +
              ", ".join(f"{cell} {ratio:.2f}" for cell, ratio in sorted(ratios.items())))
    total = sum(row[1] for row in rows)
    print(f"{total} endpoints {limit} in {len(rows)} families, {len(swaps)} distinct non-SLVT cells on their paths")
    print(f"table in {table}, worst paths in {listing}")
    for check in sorted(groups.get("other", []), key=lambda check: check["slack"]):
        print(f"UNCLASSIFIED {ps(check['slack']):.1f} ps {check['startpoint']} -> {check['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
