#!/usr/bin/env python3
"""Write Verilog models of the ASAP7 cells in every Vt flavour for gate-level simulation.

The kit ships Verilog models of the RVT cells only. A cell of another flavour gets a copy of the
RVT model under its own name, after its Liberty function is found equal to the RVT cell's.
The timing checks are left out, flops and latches get 10 ps from clock to output, and
physical-only cells (taps, fillers, decaps) get empty modules.

Usage: cell_models.py OUTPUT.v [--platform DIR]
"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LOGIC_KEYS = ("direction", "function", "next_state", "clocked_on", "data_in", "enable", "clear",
              "preset", "clear_preset_var1", "clear_preset_var2", "state_function", "table",
              "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_test_pin",
              "clock_gate_clock_pin", "clock_gate_out_pin")


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def liberty_logic(platform, flavour):
    # Each cell's pins and logic attributes, without timing and power
    cells = {}
    for family in FAMILIES:
        matches = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_TT_nldm_*"))
        if not matches:
            sys.exit(f"no {FLAVOURS[flavour]} {family} Liberty file in {platform}")
        cell = None
        groups = []
        with open_text(matches[0]) as lib:
            pending = ""
            for line in lib:
                text = pending + line.strip()
                if re.match(r"\w+\s*:\s*\"", text) and text.count('"') < 2:
                    pending = text.rstrip("\\")
                    continue
                pending = ""
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)
                if match:
                    cell = match.group(1)
                    cells[cell] = set()
                    groups = ["cell"]
                    continue
                if cell is None:
                    continue
                match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if match:
                    groups.append(f"{match.group(1)}({match.group(2).strip()})")
                    continue
                if text.startswith("}"):
                    groups.pop()
                    if not groups:
                        cell = None
                    continue
                match = re.match(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);?\s*(\}?)", text)
                if match and match.group(1) in LOGIC_KEYS and not groups[-1].startswith(("pg_pin", "timing", "internal_power")):
                    value = re.sub(r"\s+", "", match.group(2).strip('"'))
                    cells[cell].add((groups[-1], match.group(1), value))
                if match and match.group(3):
                    groups.pop()
    return cells


def untimed(text):
    # Icarus rejects some of the specify paths, so the timing goes and the delayed copies of the
    # inputs that the timing checks drive become plain wires.
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "", text, flags=re.S)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", text)))
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return text.replace("endmodule", assigns + "endmodule")


def rvt_modules(platform):
    # Module texts of the kit's RVT models, and the text outside modules (primitives, timescales)
    modules = {}
    shared = []
    for path in sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for chunk in re.split(r"(?=^`timescale)", text, flags=re.M):
            match = re.search(r"^module\s+(\w+_ASAP7_75t_R)\b", chunk, re.M)
            if not match:
                shared.append(chunk)
                continue
            end = chunk.index("endmodule") + len("endmodule")
            modules[match.group(1)] = untimed(chunk[:end]) + "\n`endcelldefine\n"
            shared.append(chunk[end:].replace("`endcelldefine", "", 1))
    if not modules:
        sys.exit(f"no RVT cell models in {platform}/verilog/stdcell")
    return modules, shared


def physical_cells(platform):
    names = set()
    for path in (platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"):
        for line in open(path):
            match = re.match(r"MACRO\s+((TAPCELL|FILLER|DECAP)\w*)", line)
            if match:
                names.add(match.group(1))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    platform = Path(args.platform)

    modules, shared = rvt_modules(platform)
    logic = {flavour: liberty_logic(platform, flavour) for flavour in FLAVOURS}

    lines = ["// Generated by tests/xstate/cell_models.py from the ASAP7 kit's RVT models. Do not edit.\n"]
    lines += [chunk for chunk in shared if re.search(r"^\s*primitive\b", chunk, re.M)]
    copied = 0
    mismatched = []
    for name, text in sorted(modules.items()):
        base = name[:-len("_R")]
        reference = logic["R"].get(name)
        if reference is None:
            sys.exit(f"{name} has a model but no RVT Liberty cell")
        # Flops and latches get 10 ps from clock to output. Zero-delay outputs would race the
        # clock-tree buffers in front of the next flop, and a shift would skip a stage.
        if any(group.startswith(("ff(", "latch(")) for group, _, _ in reference):
            text = re.sub(r"^(\s*)buf \((Q\w*),", r"\1buf #(0.01) (\2,", text, flags=re.M)
        for flavour in FLAVOURS:
            cell = f"{base}_{flavour}"
            if flavour != "R":
                if logic[flavour].get(cell) != reference:
                    mismatched.append(cell)
                    continue
            lines.append(re.sub(rf"\bmodule\s+{name}\b", f"module {cell}", text, count=1))
            copied += 1

    for flavour in FLAVOURS:
        for cell in sorted(set(logic[flavour]) - {f"{n[:-2]}_{flavour}" for n in modules}):
            mismatched.append(cell)

    empty = 0
    for cell in physical_cells(platform):
        lines.append(f"module {cell};\nendmodule\n")
        empty += 1

    if mismatched:
        sys.exit(f"no model for {len(mismatched)} cells whose function differs from the RVT cell or "
                 f"has no RVT model: {' '.join(sorted(mismatched)[:10])}")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines))
    print(f"cell_models: {copied} logic cell models and {empty} physical cells written to {args.output}")


main()
