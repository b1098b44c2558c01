#!/usr/bin/env python3
"""Verilog model of one sequential Liberty cell with a single-state statetable, for formal tools."""

import argparse
import itertools
import re
import sys
from pathlib import Path


def fail(text):
    sys.exit(f"liberty_model: {text}")


def group(text, start):
    """Body of the brace group that opens at or after start."""
    first = text.index("{", start)
    depth = 0
    for position in range(first, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[first + 1:position]
    fail("unbalanced braces")


def cell_body(text, name):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
    if not match:
        fail(f"no cell {name}")
    return group(text, match.end())


def pins(body):
    """Pin name, direction and body of every pin group of the cell, in order."""
    found = []
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
        pin = group(body, match.end())
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin)
        found.append((match.group(1), direction.group(1) if direction else None, pin))
    return found


# Liberty expressions
# Precedence from high to low: ' and !, then ^, then & * and a blank, then | and +.
TOKEN = re.compile(r"\s*(\w+|[!'&*|+^()])")


def tokens(expression):
    position, found = 0, []
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            fail(f"cannot read expression {expression!r}")
        found.append(match.group(1))
        position = match.end()
    return found


class Expression:
    def __init__(self, text, names):
        self.items = tokens(text)
        self.names = names
        self.text = text
        result = self.either()
        if self.items:
            fail(f"trailing {self.items[0]!r} in {text!r}")
        self.verilog = result

    def peek(self):
        return self.items[0] if self.items else None

    def either(self):
        terms = [self.both()]
        while self.peek() in ("|", "+"):
            self.items.pop(0)
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.items.pop(0)
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.unary()]
        while self.peek() == "^":
            self.items.pop(0)
            factors.append(self.unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def unary(self):
        item = self.items.pop(0) if self.items else None
        if item == "!":
            value = "~" + self.unary()
        elif item == "(":
            value = self.either()
            if not self.items or self.items.pop(0) != ")":
                fail(f"unclosed parenthesis in {self.text!r}")
        elif item in ("0", "1"):
            value = "1'b" + item
        elif item in self.names:
            value = item
        else:
            fail(f"unexpected {item!r} in {self.text!r}")
        while self.peek() == "'":
            self.items.pop(0)
            value = "~" + value
        return value


# Statetable
def statetable(body):
    match = re.search(r'\bstatetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)', body)
    if not match:
        fail("no statetable")
    inputs, nodes = match.group(1).split(), match.group(2).split()
    if len(nodes) != 1:
        fail(f"statetable with {len(nodes)} internal nodes")
    table = re.search(r'\btable\s*:\s*"([^"]*)"', group(body, match.end()))
    rows = []
    for row in table.group(1).split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            fail(f"unsupported statetable row {row.strip()!r}")
        if any(level not in ("L", "H", "-") for level in fields[0]) or fields[2][0] not in ("L", "H", "N"):
            fail(f"unsupported statetable row {row.strip()!r}")
        rows.append((fields[0], fields[2][0]))
    return inputs, nodes[0], rows


def matches(levels, values):
    return all(level == "-" or (level == "H") == value for level, value in zip(levels, values))


def minterm(inputs, values):
    return "(" + " & ".join(name if value else "~" + name for name, value in zip(inputs, values)) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("cell")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.liberty.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    body = cell_body(text, args.cell)
    inputs, node, rows = statetable(body)

    # Every input combination must be named by the table, and without contradiction. The node
    # is loaded where a row gives L or H, and holds where it gives N.
    load, value = [], []
    for values in itertools.product((False, True), repeat=len(inputs)):
        results = {next_state for levels, next_state in rows if matches(levels, values)}
        if len(results) != 1:
            fail(f"statetable gives {sorted(results)} for {dict(zip(inputs, values))}")
        result = results.pop()
        if result != "N":
            load.append(minterm(inputs, values))
        if result == "H":
            value.append(minterm(inputs, values))

    ports = [(name, direction) for name, direction, _ in pins(body) if direction in ("input", "output")]
    names = {name for name, _ in ports} | {node}
    if not set(inputs) <= {name for name, direction in ports if direction == "input"}:
        fail(f"statetable inputs {inputs} are not all input pins")
    outputs = []
    for name, direction, pin in pins(body):
        if direction != "output":
            continue
        function = re.search(r'\b(?:state_)?function\s*:\s*"([^"]*)"', pin)
        if not function:
            fail(f"output {name} has no function")
        outputs.append((name, Expression(function.group(1), names).verilog))

    zero = "1'b0"
    lines = [f"// {args.cell} from {args.liberty.name}, generated by eco/lowpower/liberty_model.py",
             f"module {args.cell} ("]
    lines += [f"  {direction:<6} {name}{',' if index < len(ports) - 1 else ''}"
              for index, (name, direction) in enumerate(ports)]
    lines += [");", "",
              f"  reg  {node};",
              f"  wire {node}_load;",
              f"  wire {node}_value;", "",
              f"  assign {node}_load = {' | '.join(load) or zero};",
              f"  assign {node}_value = {' | '.join(value) or zero};", "",
              "  always_latch",
              f"    if ({node}_load)",
              f"      {node} = {node}_value;", ""]
    lines += [f"  assign {name} = {verilog};" for name, verilog in outputs]
    lines += ["", "endmodule"]
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
