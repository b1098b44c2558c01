#!/usr/bin/env python3
"""Power of a sign-off run by group (macros, clock network, registers, logic), in mW."""

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACROS = ("fakeram_256x64", "fakeregfile_128x64")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
TOLERANCE = 0.001

CLOCK_SINKS = {"CLK", "clk", "rclk", "wclk"}
CLOCK_THROUGH = {("BUF", "A"): "Y", ("HB", "A"): "Y", ("INV", "A"): "Y", ("CKINV", "A"): "Y",
                 ("ICG", "CLK"): "GCLK"}


class InputError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise InputError(f"{path} line {number}: {len(fields)} fields, or no line end")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: a power column is not a number")
            if any(value < 0 or value != value for value in values):
                raise InputError(f"{path} line {number}: negative or undefined power")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_netlist(path):
    text = re.sub(r"//.*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    cells = {}
    pins_of_net = {}
    nets_of_pin = {}
    statement = []
    for token in TOKEN.findall(text):
        if token != ";":
            if token != "endmodule":
                statement.append(token)
            continue
        if len(statement) > 3 and statement[0] not in KEYWORDS and statement[2] == "(":
            name = statement[1].lstrip("\\")
            cells[name] = statement[0]
            pin = None
            for position in range(3, len(statement)):
                item = statement[position]
                if item == ".":
                    pin = statement[position + 1]
                elif pin and statement[position - 1] != "." and item not in "(){},":
                    pins_of_net.setdefault(item, []).append((name, pin))
                    nets_of_pin.setdefault((name, pin), []).append(item)
        statement = []
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells, pins_of_net, nets_of_pin


def trace_clock(cells, pins_of_net, nets_of_pin, port):
    network = set()
    drivers = set()
    nets = [port]
    seen = {port}
    while nets:
        net = nets.pop()
        for name, pin in pins_of_net.get(net, []):
            if (name, pin) in drivers:
                continue
            cell = cells[name]
            family = re.match(r"[A-Z]*", cell).group(0)
            output = CLOCK_THROUGH.get((family, pin))
            if output:
                network.add(name)
                drivers.add((name, output))
                for next_net in nets_of_pin.get((name, output), []):
                    if next_net not in seen:
                        seen.add(next_net)
                        nets.append(next_net)
            elif not (pin in CLOCK_SINKS and (REGISTER.match(cell) or cell in MACROS)):
                raise InputError(f"clock net {net} reaches {name}/{pin} ({cell}), not a clock pin")
    if not network:
        raise InputError(f"no clock network from port {port}")
    return network


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="sign-off output folder of one level, e.g. build/signoff/dmm")
    parser.add_argument("--table", help="default: LEVEL/power/instances.tsv")
    parser.add_argument("--netlist", help="default: LEVEL/layout/final.v")
    parser.add_argument("--clock", default="clk")
    arguments = parser.parse_args()
    level = Path(arguments.level)
    table = Path(arguments.table or level / "power" / "instances.tsv")
    netlist = Path(arguments.netlist or level / "layout" / "final.v")

    try:
        rows = read_table(table)
        cells, pins_of_net, nets_of_pin = read_netlist(netlist)
        clock_network = trace_clock(cells, pins_of_net, nets_of_pin, arguments.clock)
    except (InputError, OSError) as error:
        print(f"FAIL power_breakdown: {error}")
        return 1

    groups = ["macros", *(f"  {macro}" for macro in MACROS), "clock network", "registers",
              "other logic", "fill, decap and taps"]
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in groups}
    listed = set()
    for name, cell, internal, switching, leakage, total in rows:
        if name in listed:
            print(f"FAIL power_breakdown: {name} is listed twice in {table}")
            return 1
        listed.add(name)
        if cell in MACROS:
            group = "macros"
            subgroup = f"  {cell}"
        elif name in clock_network:
            group = "clock network"
        elif REGISTER.match(cell):
            group = "registers"
        elif PHYSICAL.match(cell) and name not in cells:
            group = "fill, decap and taps"
        else:
            group = "other logic"
        if name not in cells and group != "fill, decap and taps":
            print(f"FAIL power_breakdown: {name} ({cell}) is not in {netlist}")
            return 1
        if group == "fill, decap and taps" and total > 0:
            print(f"FAIL power_breakdown: {name} ({cell}) has no signal pin but draws power")
            return 1
        for key in ([group, subgroup] if group == "macros" else [group]):
            entry = sums[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
    missing = [name for name in cells if name not in listed]
    if missing:
        print(f"FAIL power_breakdown: {len(missing)} instances of the netlist have no row "
              f"(first {missing[0]})")
        return 1

    listed_total = sum(row[5] for row in rows)
    parts_total = sum(row[2] + row[3] + row[4] for row in rows)
    group_total = sum(sums[group][4] for group in groups if not group.startswith("  "))
    for label, value in (("groups", group_total), ("internal, switching and leakage", parts_total)):
        if abs(value - listed_total) > TOLERANCE * listed_total:
            print(f"FAIL power_breakdown: sum of {label} {value * 1e3:.4f} mW against "
                  f"{listed_total * 1e3:.4f} mW of total_w")
            return 1

    print(f"{'Group':24s} {'Instances':>9s} {'Internal':>9s} {'Switching':>9s} {'Leakage':>9s} "
          f"{'Total':>9s} {'Share':>6s}")
    for group in groups + ["total"]:
        if group == "total":
            entry = [len(rows), *(sum(sums[g][i] for g in groups if not g.startswith("  "))
                                  for i in range(1, 5))]
        else:
            entry = sums[group]
        share = 100.0 * entry[4] / listed_total
        print(f"{group:24s} {entry[0]:9d} {entry[1] * 1e3:9.3f} {entry[2] * 1e3:9.3f} "
              f"{entry[3] * 1e3:9.3f} {entry[4] * 1e3:9.3f} {share:5.1f}%")
    named = sum(1 for name in clock_network if name.startswith("clock_"))
    gates = sum(1 for name in clock_network if cells[name].startswith("ICG"))
    print(f"clock network traced from {arguments.clock}: {len(clock_network)} cells, {named} named "
          f"clock_*, {gates} ICG, {len(clock_network) - named - gates} other")
    return 0


sys.exit(main())
