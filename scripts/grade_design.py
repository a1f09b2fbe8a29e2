#!/usr/bin/env python3
"""Design description of a speed grade: another level's, with the grade's clock period."""
import json
import sys

source, period = sys.argv[1], float(sys.argv[2])
with open(source) as handle:
    design = json.load(handle)
for clock in design["clocks"]:
    clock["period_ns"] = period
    clock["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
