#!/usr/bin/env python3
"""Copy of a netlist with its registers under the names of the synthesized netlist.

    register_names.py NETLIST SYNTHESIZED COPY

A functional ECO keeps each register of its start under the start's name, which ends with the kind
of flop that synthesis named it after then (``$_SDFF_PP0_``, say). Where the new synthesis names
the same register after another kind, the copy takes the new name, so that the equivalence
check's guidance from synthesis reaches it. Nothing else changes.
"""

import re
import sys

netlist, synthesized, copy = sys.argv[1:4]
INSTANCE = re.compile(r"^(\s*[A-Za-z_]\w*\s+\\)(\S+\$_\w+_)(\s)", re.M)

names = {}
with open(synthesized) as handle:
    for match in INSTANCE.finditer(handle.read()):
        names.setdefault(match.group(2).split("$")[0], set()).add(match.group(2))

renamed = 0


def rename(match):
    global renamed
    name = match.group(2)
    others = names.get(name.split("$")[0], set())
    if name in others or len(others) != 1:
        return match.group(0)
    renamed += 1
    return match.group(1) + next(iter(others)) + match.group(3)


with open(netlist) as handle:
    text = INSTANCE.sub(rename, handle.read())
with open(copy, "w") as handle:
    handle.write(text)
print(f"register-names: {renamed} registers renamed after the synthesized netlist")
