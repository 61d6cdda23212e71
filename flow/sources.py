#!/usr/bin/env python3
# ------------------------------------------------------------------
# sources.py : RTL file list from the design description
# ------------------------------------------------------------------

import json
import os
import sys

path = sys.argv[1]
root = os.path.dirname(os.path.abspath(path))
with open(path) as handle:
    design = json.load(handle)

files = design.get("files") or []
if not files:
    sys.exit(f"{path}: no RTL files listed")

print(" ".join(os.path.join(root, name) for name in files))
