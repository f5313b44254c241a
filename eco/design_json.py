#!/usr/bin/env python3
"""Writes the design description of the patched copy with paths from the project's root."""

import json
import sys

source = sys.argv[1]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)

design["files"] = [f"{source}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{source}/{path}" for path in bench["files"]]
bench["data"] = [f"{source}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{words} +cases={source}/tests/cases/" for words in bench["plusargs"]]
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
