#!/usr/bin/env python3
"""A broken copy of a netlist: the data inputs of two registers trade nets, as if the ECO had
copied each cone onto the other register.

    swap_cones.py NETLIST.v OUT.v REGISTER REGISTER
"""

import re
import sys

source, target, first, second = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()

nets = {}
for name in (first, second):
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"swap_cones: register {name} with a D pin is not in {source}")
    nets[name] = match.group(2)

for name, other in ((first, second), (second, first)):
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
    text = pattern.sub(lambda match: f"{match.group(1)}.D(@@{nets[other]}@@)", text, count=1)
text = text.replace("@@", "")

with open(target, "w") as handle:
    handle.write(text)
print(f"swap_cones: D of {first} now reads {nets[second].strip()}, D of {second} reads {nets[first].strip()}")
