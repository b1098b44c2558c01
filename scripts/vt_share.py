#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist; SLVT may be at most 25%.

Usage: vt_share.py NETLIST.v

Taps, fillers and decaps are not counted. Every instance must be an ASAP7 cell or one of the two
SRAM macros, and anything else fails, as does a netlist with no cells.
"""

import re
import sys
from pathlib import Path

SLVT_LIMIT = 25.0
MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[2])
    netlist = Path(sys.argv[1])
    if not netlist.is_file():
        print(f"FAIL vt_share: no netlist {netlist}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    slvt_sequential = 0
    macros = 0
    unknown = set()
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = match.group(1)
        cell = CELL.match(name)
        if cell:
            if not PHYSICAL.match(name):
                counts[cell.group(2)] += 1
                slvt_sequential += cell.group(2) == "SL" and SEQUENTIAL.match(name) is not None
        elif name in MACROS:
            macros += 1
        else:
            unknown.add(name)

    total = sum(counts.values())
    if unknown or total == 0:
        print(f"FAIL vt_share: {total} cells, unknown cell types {' '.join(sorted(unknown)[:5])}")
        return 1

    shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:5s} {counts[flavour]:7d} cells {shares[flavour]:5.1f}%")
    print(f"SLVT  {slvt_sequential:7d} of them flops, latches or clock gates")
    passed = shares["SL"] <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'} vt_share: SLVT {shares['SL']:.1f}% of {total} cells "
          f"(at most {SLVT_LIMIT:.0f}%), {macros} macros not counted")
    return 0 if passed else 1


sys.exit(main())
