#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_json.py : design description of the patched copy
# ------------------------------------------------------------------

# The copy's own design.json names its files from its own folder, as the
# flow's synthesis reads them. Sign-off reads paths from the project's
# root, so the description is printed again with the copy's folder before
# each source file. Bench data stay at the root, where the bench runs.

import json
import sys

source, prefix = sys.argv[1:3]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
