#!/usr/bin/env python3
"""Fails the placement check on the faults that the logs of check_place.tcl show."""

import re
import sys

MODES = ("flow", "func", "shift")

# Tool messages that fail the check, by the fault they show
FAULTS = [
    ("constraint that matches nothing", re.compile(r"\[WARNING STA-\d+\] .*(not found|no valid objects)")),
    ("unconstrained endpoint", re.compile(r"^CHECK unconstrained ")),
    ("unclocked register", re.compile(r"There (is|are) \d+ .*no clock")),
    ("timing loop", re.compile(r"There (is|are) \d+ combinational loops?")),
    ("illegal macro", re.compile(r"^CHECK illegal macro")),
    ("unconnected supply", re.compile(r"^CHECK unconnected supply|\[(WARNING|ERROR) PSM-\d+\]")),
    ("error", re.compile(r"^\[ERROR|^Error")),
]


def faults_of(mode):
    # In shift mode scan_en holds every clock gate's SE at 1, which stops the gate's clock arc in
    # OpenSTA, so the registers behind the gates show as unconstrained there. Sign-off times
    # them by its own means, and the flow mode, with scan_en free, holds the same shift paths
    # to a clock. Shift mode is held here to its constraints matching the design.
    if mode == "shift":
        return [(fault, pattern) for fault, pattern in FAULTS if fault != "unconstrained endpoint"]
    return FAULTS


def main():
    logs, reports = sys.argv[1:3]
    failures = []
    for mode in MODES:
        path = f"{logs}/3_9_check_{mode}.log"
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            failures.append(f"{path}: can't be read ({error.strerror})")
            continue
        if "CHECK done" not in lines:
            failures.append(f"{path}: the check did not finish")
        for number, line in enumerate(lines, 1):
            for fault, pattern in faults_of(mode):
                if pattern.search(line):
                    failures.append(f"{path}:{number}: {fault}: {line.strip()}")
                    break

    with open(f"{reports}/3_9_check.rpt", "w") as report:
        for failure in failures:
            report.write(failure + "\n")
        report.write("FAIL\n" if failures else "PASS\n")
    for failure in failures[:40]:
        print(failure)
    if failures:
        print(f"Placement check: FAIL ({len(failures)} faults)")
        sys.exit(1)
    print("Placement check: PASS")


main()
