#!/usr/bin/env python3
"""Trace the scan chains of a netlist, compare them flop by flop with the stitcher's chain list
and write the scan shift testbench's chain table.

Usage: scan_bench.py CHAINS.txt NETLIST.v OUTPUT.vh
"""

import difflib
import re
import sys
from pathlib import Path

CHAINS = 8
SHOWN = 20
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=#])", re.S)


def fail(message):
    sys.exit(f"scan_bench: {message}")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.match(r"chain (\d+) length (\d+)$", text)
        if match:
            if int(match.group(1)) != len(chains):
                fail(f"{path}:{number}: chain {match.group(1)} out of order")
            chains.append((int(match.group(2)), []))
        elif chains and " " not in text:
            chains[-1][1].append(text.replace("\\", ""))
        else:
            fail(f"{path}:{number}: cannot parse '{text}'")
    for index, (length, names) in enumerate(chains):
        if length != len(names) or length == 0:
            fail(f"{path}: chain {index} says length {length} and lists {len(names)} flops")
    return [names for _, names in chains]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.error(position, f"unexpected character '{self.text[position]}'")
            if match.lastindex:
                kind = ("name", "name", "number", "symbol")[match.lastindex - 1]
                value = match.group(match.lastindex)
                self.tokens.append((kind, value[1:] if value.startswith("\\") else value, position))
            position = match.end()
        self.index = 0
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.alias = {}
        self.parse()

    def error(self, position, message):
        fail(f"{self.path}:{self.text.count(chr(10), 0, position) + 1}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, expected=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (expected and token[1] != expected) or (kind and token[0] != kind):
            self.error(token[2], f"expected {expected or kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def net(self):
        # A net, a bit of a vector, a constant or a concatenation
        if self.peek()[1] == "{":
            self.take("{")
            parts = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return tuple(parts)
        if self.peek()[0] == "number":
            return "'" + self.take()
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.take("[")
            name += f"[{self.take(kind='number')}]"
            self.take("]")
        return name

    def parse(self):
        self.take("module")
        self.module = self.take(kind="name")
        while self.take() != ";":
            pass
        while True:
            position = self.peek()[2]
            keyword = self.take(kind="name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bits = [""]
                if self.peek()[1] == "[":
                    self.take("[")
                    left = int(self.take(kind="number"))
                    self.take(":")
                    right = int(self.take(kind="number"))
                    self.take("]")
                    bits = [f"[{bit}]" for bit in range(min(left, right), max(left, right) + 1)]
                while True:
                    name = self.take(kind="name")
                    if keyword != "wire":
                        for bit in bits:
                            self.ports[name + bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.net()
                self.take("=")
                source = self.net()
                self.take(";")
                if not isinstance(target, str) or not isinstance(source, str):
                    self.error(position, "assign of a concatenation")
                self.alias[target] = source
            else:
                name = self.take(kind="name")
                if name in self.cells:
                    self.error(position, f"instance {name} defined twice")
                self.cells[name] = keyword
                self.pins[name] = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take(kind="name")
                    self.take("(")
                    net = self.net() if self.peek()[1] != ")" else None
                    self.take(")")
                    self.pins[name][pin] = net
                    if isinstance(net, str):
                        self.loads.setdefault(net, []).append((name, pin))
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
        if self.index != len(self.tokens):
            self.error(self.peek()[2], f"more than one module; the scan trace needs the flat netlist of {self.module}")
        for target in list(self.alias):
            self.loads.setdefault(self.root(target), []).extend(self.loads.pop(target, []))

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def trace_back(self, net):
        # Source of a scan input, back through buffers and inverters
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            net = self.root(net)
            if net is None:
                return None, 0, 0, "is unconnected"
            if not isinstance(net, str):
                return None, 0, 0, "is part of a concatenation"
            if net.startswith("'"):
                return None, 0, 0, f"is tied to {net[1:]}"
            if net in seen:
                return None, 0, 0, f"comes from a loop of buffers through net {net}"
            seen.add(net)
            if self.ports.get(net) == "input":
                return ("port", net), inverters, buffers, None
            # Drivers by pin name, because the netlist declares no directions. The macros name
            # their outputs *_out.
            drivers = [(name, pin) for name, pin in self.loads.get(net, [])
                       if pin in OUTPUT_PINS or pin.endswith("_out")]
            if not drivers:
                return None, 0, 0, f"is on net {net}, which has no driver"
            if len(drivers) > 1:
                return None, 0, 0, f"is on net {net}, which has {len(drivers)} drivers"
            name, pin = drivers[0]
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                return ("flop", name), inverters, buffers, None
            if BUFFER.match(cell) and pin == "Y":
                buffers += 1
            elif INVERTER.match(cell) and pin == "Y":
                inverters += 1
            else:
                return None, 0, 0, f"is driven through unknown cell {cell} {name} (pin {pin})"
            net = self.pins[name].get("A")


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def label(node):
    return node[1] if node[0] == "port" else f"flop {node[1]}"


def trace(netlist):
    problems = []
    flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    sinks = [(("flop", name), netlist.pins[name].get("SI")) for name in flops]
    sinks += [(("port", f"scan_out[{chain}]"), f"scan_out[{chain}]") for chain in range(CHAINS)]
    for chain in range(CHAINS):
        for port, direction in ((f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")):
            if netlist.ports.get(port) != direction:
                problems.append(f"{netlist.module} has no {direction} port {port}")
    if problems:
        return None, problems, [0, 0]

    # Each scan input back to its source
    links = {}
    passed = [0, 0]
    for sink, net in sinks:
        source, inverters, buffers, trouble = netlist.trace_back(net)
        what = f"SI of {sink[1]}" if sink[0] == "flop" else sink[1]
        if trouble:
            problems.append(f"{what} {trouble}")
        elif source[0] == "port" and not re.match(r"scan_in\[\d+\]$", source[1]):
            problems.append(f"{what} comes from input port {source[1]}")
        else:
            links.setdefault(source, []).append((sink, inverters))
            passed[0] += buffers
            passed[1] += inverters
    for source, targets in links.items():
        if len(targets) > 1:
            problems.append(f"branch: {label(source)} feeds {' and '.join(label(sink) for sink, _ in targets)}")

    # Forward from each scan_in
    chains = []
    placed = set()
    for chain in range(CHAINS):
        node = ("port", f"scan_in[{chain}]")
        order = []
        inverted = 0
        while True:
            targets = links.get(node, [])
            if len(targets) != 1:
                where = f"position {len(order) - 1} ({node[1]})" if order else node[1]
                if targets:
                    problems.append(f"chain {chain} stops at the branch after {where}")
                else:
                    problems.append(f"chain {chain} breaks after {where}: it reaches no SI pin and no scan_out")
                break
            sink, inverters = targets[0]
            inverted += inverters
            if sink[0] == "port":
                if sink[1] != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {sink[1]}")
                break
            if sink[1] in placed:
                problems.append(f"chain {chain} runs into {sink[1]} a second time")
                break
            placed.add(sink[1])
            order.append(sink[1])
            inverted += 1
            node = sink
        chains.append((order, inverted % 2))
    stray = [name for name in flops if name not in placed]
    if stray:
        problems.append(f"{len(stray)} scan flops in no traced chain: {', '.join(stray[:3])}{', ...' if len(stray) > 3 else ''}")
    return chains, problems, passed


def compare(listed, traced):
    listed_at = {name: (chain, position) for chain, names in enumerate(listed) for position, name in enumerate(names)}
    traced_at = {name: (chain, position) for chain, names in enumerate(traced) for position, name in enumerate(names)}

    def shown(name, chain, places, verb):
        if name is None:
            return "none"
        if name not in places:
            return f"{name} (in no {verb} chain)" if verb == "listed" else f"{name} (not a scan flop of the netlist)"
        if places[name][0] != chain:
            return f"{name} ({verb} in chain {places[name][0]} position {places[name][1]})"
        return name

    lines = []
    for chain, (names, order) in enumerate(zip(listed, traced)):
        if len(names) == len(order):
            pairs = [(position, name, other) for position, (name, other) in enumerate(zip(names, order)) if name != other]
        else:
            # Aligned, so that one flop added or left out reads as one difference
            lines.append(f"chain {chain}: listed {len(names)} flops, traced {len(order)}")
            pairs = []
            matcher = difflib.SequenceMatcher(None, names, order, autojunk=False)
            for tag, first, last, start, end in matcher.get_opcodes():
                for offset in range(max(last - first, end - start) if tag != "equal" else 0):
                    name = names[first + offset] if first + offset < last else None
                    other = order[start + offset] if start + offset < end else None
                    pairs.append((start + offset if other else first + offset, name, other))
        for position, name, other in pairs:
            lines.append(f"chain {chain} position {position}: listed {shown(name, chain, traced_at, 'traced')}, "
                         f"traced {shown(other, chain, listed_at, 'listed')}")
    return lines


def main():
    if len(sys.argv) != 4:
        fail(__doc__.strip().splitlines()[-1])
    chain_path, netlist_path, output = sys.argv[1:]
    for path in (chain_path, netlist_path):
        if not Path(path).is_file():
            fail(f"missing {path}")

    listed = read_chains(chain_path)
    if len(listed) != CHAINS:
        fail(f"{len(listed)} chains in {chain_path}, expected {CHAINS}")
    netlist = Netlist(netlist_path)
    chains, problems, (buffers, inverters) = trace(netlist)
    for line in problems[:SHOWN]:
        print(f"scan_bench: {line}")
    if problems:
        fail(f"FAIL the scan chains of {netlist_path} do not trace: {count(len(problems), 'problem')}"
             f"{f', the first {SHOWN} shown' if len(problems) > SHOWN else ''}")

    traced = [order for order, _ in chains]
    differences = compare(listed, traced)
    for line in differences[:SHOWN]:
        print(f"scan_bench: {line}")
    if differences:
        positions = [line for line in differences if " position " in line]
        affected = sorted({int(line.split()[1].rstrip(":")) for line in differences})
        fail(f"FAIL {chain_path} differs from the traced chains at {count(len(positions), 'position')} in "
             f"chain{'s' if len(affected) > 1 else ''} {', '.join(map(str, affected))}"
             f"{f', the first {SHOWN} lines shown' if len(differences) > SHOWN else ''}")

    lines = ["// Generated by tests/scan/scan_bench.py from the traced netlist. Do not edit.",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {max(len(order) for order in traced)};",
             "function automatic int chain_length(input int chain);",
             "  case (chain)"]
    lines += [f"    {index}: return {len(order)};" for index, order in enumerate(traced)]
    lines += ["    default: return 0;", "  endcase", "endfunction",
              "function automatic logic chain_inverting(input int chain);",
              "  case (chain)"]
    lines += [f"    {index}: return 1'b{inverted};" for index, (_, inverted) in enumerate(chains)]
    lines += ["    default: return 1'b0;", "  endcase", "endfunction"]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"scan_bench: {len(chains)} chains of {sum(map(len, traced))} flops traced from scan_in to scan_out "
          f"through {count(buffers, 'buffer')} and {count(inverters, 'inverter')}, equal to {chain_path} flop by flop")
    for index, (order, inverted) in enumerate(chains):
        print(f"scan_bench: chain {index} length {len(order)} {'inverting' if inverted else 'non-inverting'}")


main()
