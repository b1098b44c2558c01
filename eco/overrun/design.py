#!/usr/bin/env python3
"""design.json of the patched copy, with its paths from the project's root."""

import json
import sys
from pathlib import Path

frozen, source = Path(sys.argv[1]), sys.argv[2]
design = json.loads(frozen.read_text())

# Sources, bench and model of the copy
design["files"] = [f"{source}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{source}/{name}" for name in bench["files"]]
bench["data"] = [f"{source}/{name}" for name in bench["data"]]
design["model"] = f"{source}/{design['model']}"

# The sign-off command takes at most twelve runs, so range and conflict share one to make
# room for the directed run of the held flag.
runs = [run for run in bench["plusargs"] if run not in ("+test=range", "+test=conflict")]
runs.insert(runs.index("+test=config") + 1, "+test=range,conflict")
runs.append("+test=overrun_hold")
bench["plusargs"] = [f"{run} +cases={source}/tests/cases" for run in runs]

Path(source, "design.json").write_text(json.dumps(design, indent=2) + "\n")
