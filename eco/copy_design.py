#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own files."""
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(name):
    return str(copy / name) if (copy / name).exists() else name


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]

# the bench runs from the repository root, so it is pointed at the copy's cases
bench["defines"] = {"DJT_CASES": '"%s/"' % (copy / "tests" / "cases")}
path.write_text(json.dumps(design, indent=2) + "\n")
