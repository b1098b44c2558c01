#!/usr/bin/env python3
"""Write the deliberately bad inputs on which the own checks must fail.

Usage:
  bad_inputs.py slvt-netlist OUTPUT.v
  bad_inputs.py drop-reset RTL.sv OUTPUT.sv --register NAME
  bad_inputs.py hold-register NETLIST.v OUTPUT.v --register NAME
  bad_inputs.py drop-link CHAINS.txt OUTPUT.txt --chain N
  bad_inputs.py swap-flops CHAINS.txt OUTPUT.txt --chain N --positions P Q
  bad_inputs.py move-flop CHAINS.txt OUTPUT.txt --chain N --position P --to M
  bad_inputs.py cut-link CHAINS.txt NETLIST.v OUTPUT.v --chain N [--pin SI|SE]
  bad_inputs.py latest-arrival ARRIVALS.tsv VICTIM.txt
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = r"\.{pin}\((\\\S+ |[^()]*)\)"


def fail(message):
    sys.exit(f"bad_inputs: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def slvt_netlist(args):
    # An inverter chain with 26 of its 100 cells in SLVT, one cell over the limit
    lines = ["module slvt_share (input a, output y);", "  wire [100:0] n;", "  assign n[0] = a;"]
    for index in range(100):
        flavour = "SL" if index % 4 == 0 or index == 99 else "L"
        lines.append(f"  INVx1_ASAP7_75t_{flavour} u_inv_{index} (.A(n[{index}]), .Y(n[{index + 1}]));")
    lines += ["  assign y = n[100];", "endmodule"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: 26 of 100 cells SLVT")


def drop_reset(args):
    # Delete the reset branch of the one if/else chain that assigns the register
    lines = Path(args.rtl).read_text().split("\n")
    assigns = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")
    edits = []
    for start, line in enumerate(lines):
        if re.match(r"^\s*if \(reset\) begin\s*$", line):
            end = next((index for index in range(start + 1, len(lines))
                        if re.match(r"^\s*end else ", lines[index])), None)
            if end is not None and any(assigns.match(text) for text in lines[start + 1:end]):
                edits.append((start, end))
    if len(edits) != 1:
        fail(f"{len(edits)} reset branches assign {args.register} in {args.rtl}, expected exactly one")
    start, end = edits[0]
    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    lines[start:end + 1] = [indent + lines[end].strip()[len("end else "):]]
    Path(args.output).write_text("\n".join(lines))
    print(f"{args.output}: reset branch of {args.register} deleted (lines {start + 1} to {end + 1})")


def instance_blocks(text):
    # Start and end offsets of each instance statement, by its name without escapes
    blocks = {}
    offset = 0
    for line in text.splitlines(keepends=True):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            end = text.index(");", offset) + 2
            blocks[plain(match.group(2))] = (match.group(1), offset, end)
        offset += len(line)
    return blocks


def rewire(text, block, pin, net):
    start, end = block[1], block[2]
    statement, count = re.subn(PIN.format(pin=pin), lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"pin {pin} found {count} times in {text[start:end][:80]}")
    return text[:start] + statement + text[end:]


def hold_register(args):
    # Feed the flop from its own QN, so it keeps the unknown start value that a reset would clear
    text = Path(args.netlist).read_text()
    blocks = instance_blocks(text)
    names = [name for name in blocks if re.match(rf"{re.escape(args.register)}(\$|$)", name)]
    if len(names) != 1:
        fail(f"{len(names)} flops named {args.register} in {args.netlist}, expected exactly one")
    block = blocks[names[0]]
    output = re.search(PIN.format(pin="QN"), text[block[1]:block[2]])
    if not block[0].startswith("SDFH") or not output:
        fail(f"{names[0]} is a {block[0]}, expected an SDFH flop")
    Path(args.output).write_text(rewire(text, block, "D", output.group(1)))
    print(f"{args.output}: D of {names[0]} driven by its own QN {plain(output.group(1))}")


def read_chains(path):
    chains = []
    for line in open(path):
        text = line.strip()
        if text.startswith("chain "):
            chains.append([])
        elif text and not text.startswith("#"):
            if not chains:
                fail(f"{path}: flop before the first chain line")
            chains[-1].append(text)
    return chains


def write_chains(args, chains):
    # Length lines follow the edited lists, so only the order and membership are wrong
    lines = [line for line in open(args.chains) if line.startswith("#")]
    for index, names in enumerate(chains):
        lines.append(f"chain {index} length {len(names)}\n")
        lines += [name + "\n" for name in names]
    Path(args.output).write_text("".join(lines))


def chain_of(chains, args, chain, positions):
    if chain >= len(chains) or len(chains[chain]) <= max(positions):
        fail(f"{args.chains} has no chain {chain} of {max(positions) + 1} flops or more")
    return chains[chain]


def drop_link(args):
    # Leave the middle flop of one chain out of the list
    chains = read_chains(args.chains)
    names = chain_of(chains, args, args.chain, [2])
    dropped = names.pop(len(names) // 2)
    write_chains(args, chains)
    print(f"{args.output}: {plain(dropped)} dropped from chain {args.chain}")


def swap_flops(args):
    chains = read_chains(args.chains)
    names = chain_of(chains, args, args.chain, args.positions)
    first, second = args.positions
    if first == second:
        fail("the two positions must differ")
    names[first], names[second] = names[second], names[first]
    write_chains(args, chains)
    print(f"{args.output}: {plain(names[second])} (position {first}) and {plain(names[first])} "
          f"(position {second}) of chain {args.chain} swapped")


def move_flop(args):
    # Into the other chain at the same position
    chains = read_chains(args.chains)
    names = chain_of(chains, args, args.chain, [args.position])
    chain_of(chains, args, args.to, [args.position])
    if args.to == args.chain:
        fail("the flop must move to another chain")
    moved = names.pop(args.position)
    chains[args.to].insert(args.position, moved)
    write_chains(args, chains)
    print(f"{args.output}: {plain(moved)} moved from chain {args.chain} to chain {args.to}, position {args.position}")


def cut_link(args):
    # Tie the scan input or the scan enable of the middle flop of one chain low. A cut SI breaks
    # the chain in the netlist. A cut SE leaves it whole, and the flop loads its functional input
    # while the chain shifts.
    chains = read_chains(args.chains)
    names = chain_of(chains, args, args.chain, [2])
    victim = plain(names[len(names) // 2])
    text = Path(args.netlist).read_text()
    blocks = instance_blocks(text)
    if victim not in blocks:
        fail(f"{victim} of chain {args.chain} is not in {args.netlist}")
    Path(args.output).write_text(rewire(text, blocks[victim], args.pin, "1'b0"))
    print(f"{args.output}: {args.pin} of {victim} in chain {args.chain} tied low")


def latest_arrival(args):
    # The delayed flop must be the last clock arrival, otherwise the check failed for another reason
    victim = plain(Path(args.victim).read_text())
    rows = [line.rstrip("\n").split("\t") for line in open(args.arrivals)][1:]
    if not rows:
        fail(f"no arrivals in {args.arrivals}")
    rows.sort(key=lambda row: float(row[4]))
    latest = plain(rows[-1][0]).rsplit("/", 1)[0]
    if latest != victim:
        fail(f"latest arrival in {args.arrivals} is {latest} at {rows[-1][4]} ps, not {victim}")
    print(f"{args.arrivals}: {victim} arrives at {rows[-1][4]} ps, the next register at {rows[-2][4]} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("slvt-netlist")
    command.add_argument("output")
    command.set_defaults(run=slvt_netlist)

    command = commands.add_parser("drop-reset")
    command.add_argument("rtl")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.set_defaults(run=drop_reset)

    command = commands.add_parser("hold-register")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--register", required=True)
    command.set_defaults(run=hold_register)

    command = commands.add_parser("drop-link")
    command.add_argument("chains")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.set_defaults(run=drop_link)

    command = commands.add_parser("swap-flops")
    command.add_argument("chains")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--positions", type=int, nargs=2, required=True)
    command.set_defaults(run=swap_flops)

    command = commands.add_parser("move-flop")
    command.add_argument("chains")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--to", type=int, required=True)
    command.set_defaults(run=move_flop)

    command = commands.add_parser("cut-link")
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--pin", choices=("SI", "SE"), default="SI")
    command.set_defaults(run=cut_link)

    command = commands.add_parser("latest-arrival")
    command.add_argument("arrivals")
    command.add_argument("victim")
    command.set_defaults(run=latest_arrival)

    args = parser.parse_args()
    for name in ("rtl", "netlist", "chains", "arrivals", "victim"):
        path = getattr(args, name, None)
        if path and not Path(path).is_file():
            fail(f"no file {path}")
    args.run(args)


main()
