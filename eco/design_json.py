#!/usr/bin/env python3
"""The design description of the patched copy: design.json with its sources, bench files, bench
data and model taken from the copy.

    design_json.py design.json COPY > COPY/design.json
"""

import json
import sys

source, copy = sys.argv[1:3]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [f"{copy}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
