#!/usr/bin/env python3
"""Writes a copy of a floorplan report with bank pair 1 moved down, so that
the pinless gap above pair 0 is GAP_UM, with every other figure as the flow
reported it. 30 um passed the check's former bound of 20 um.

    python3 tests/cases/floorplan_gap.py build/ci_rev2/reports/floorplan.json OUT.json
"""
import json
import sys

GAP_UM = 30.0

source, target = sys.argv[1:3]
with open(source) as handle:
    figures = json.load(handle)
banks = {}
for item in figures["macros"]:
    for index in range(4):
        if item["name"].endswith(f"u_bank_{index}/u_ram"):
            banks[index] = item
if len(banks) != 4:
    sys.exit(f"found {len(banks)} of banks 0 to 3 in {source}")
shift = banks[2]["box"][1] - banks[1]["box"][3] - GAP_UM
for index in (2, 3):
    box = banks[index]["box"]
    banks[index]["box"] = [box[0], box[1] - shift, box[2], box[3] - shift]
with open(target, "w") as handle:
    json.dump(figures, handle, indent=1)
