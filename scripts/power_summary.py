#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_summary.py : sign-off power by class, macro and hold buffer
# ------------------------------------------------------------------

# python3 scripts/power_summary.py SIGNOFF_FOLDER [SIGNOFF_FOLDER ...]
#
# Each folder is a sign-off run's output (report.json, power/instances.tsv).
# An instance's power in instances.tsv is its Liberty power alone. Sign-off
# adds the fixed per-macro figures of the specification (section 7.4) to
# macro_power_mw only, so they are added here for the figure with them.

import csv
import json
import re
import sys

FIXED_MW = {"fakeregfile_128x64": 3.0, "fakeram_256x64": 2.0, "fakeram_256x128": 1.0}
CLASSES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


def summary(folder):
    with open(f"{folder}/report.json") as handle:
        figures = json.load(handle)["figures"]
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        sys.exit(f"FAIL {folder}: no figure {', '.join(missing)}")
    result = {name: figures[name] for name in CLASSES}

    macros = {}
    hold = [0, 0.0]
    gates = [0, 0.0]
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"]) * 1e3
            cell = row["cell"]
            if cell in FIXED_MW:
                entry = macros.setdefault(cell, [0, 0.0])
                entry[0] += 1
                entry[1] += power
            elif row["instance"].startswith("hold"):
                hold[0] += 1
                hold[1] += power
            elif re.search(r"u_ram\.u_(read_|write_)?clock_gate", row["instance"]):
                gates[0] += 1
                gates[1] += power
    for cell, (count, power) in sorted(macros.items()):
        result[f"{cell} count"] = count
        result[f"{cell} mW, Liberty"] = power
        result[f"{cell} mW, with fixed"] = power + count * FIXED_MW[cell]
    result["hold buffers"] = hold[0]
    result["hold buffers mW"] = hold[1]
    result["macro clock gates"] = gates[0]
    result["macro clock gates mW"] = gates[1]
    return result


runs = [summary(folder) for folder in sys.argv[1:]]
if not runs:
    sys.exit("usage: power_summary.py SIGNOFF_FOLDER ...")
names = list(runs[0].keys())
for run in runs[1:]:
    names += [name for name in run if name not in names]
for name in names:
    values = []
    for run in runs:
        value = run.get(name)
        if value is None:
            values.append("-")
        elif isinstance(value, int):
            values.append(f"{value:,}")
        else:
            values.append(f"{value:.2f}")
    print(f"{name:44s} " + " ".join(f"{value:>12s}" for value in values))
