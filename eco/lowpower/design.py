#!/usr/bin/env python3
"""design.json of the dmm_lp copy, with its paths from the project's root."""

import json
import sys
from pathlib import Path

frozen, source = Path(sys.argv[1]), sys.argv[2]
design = json.loads(frozen.read_text())


def moved(names):
    return [f"{source}/{name}" for name in names]


# The bench runs and their plusargs stay as locked. The bench reads its cases from
# tests/cases under the root, which lp-source holds equal to the copy's.
design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["model"] = f"{source}/{design['model']}"

Path(source, "design.json").write_text(json.dumps(design, indent=2) + "\n")
