#!/usr/bin/env python3
"""Design description of a patched copy: its RTL and bench files are read from the copy."""
import json
import sys

source = sys.argv[1].rstrip("/")
with open(f"{source}/designs/frc_slice.json") as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{source}/{path}" if path.startswith(("rtl/", "tb/")) else path for path in paths]


design["files"] = moved(design["files"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
if design.get("model"):
    design["model"] = moved([design["model"]])[0]
json.dump(design, sys.stdout, indent=2)
print()
