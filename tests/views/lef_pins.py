#!/usr/bin/env python3
"""Two abstracts of the block against each other: the same outline and the same pins, each with
its direction, use, layers and shapes. Obstructions are not compared.

    lef_pins.py REFERENCE.lef CANDIDATE.lef
"""

import re
import sys


def read(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"lef-pins: no MACRO in {path}")
    body = macro.group(2)
    outline = {key: re.search(rf"^\s*{key}\s+([^;]*);", body, re.M) for key in ("CLASS", "ORIGIN", "SIZE")}
    if outline["SIZE"] is None:
        raise SystemExit(f"lef-pins: no SIZE in {path}")
    outline = {key: " ".join(match.group(1).split()) if match else None for key, match in outline.items()}
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pins[name] = " ".join(pin_body.split())
    if not pins:
        raise SystemExit(f"lef-pins: no PIN in {path}")
    return macro.group(1), outline, pins


reference_path, candidate_path = sys.argv[1:3]
reference_name, reference_outline, reference_pins = read(reference_path)
candidate_name, candidate_outline, candidate_pins = read(candidate_path)
faults = []
if reference_name != candidate_name:
    faults.append(f"macro {candidate_name}, reference {reference_name}")
for key, value in reference_outline.items():
    if candidate_outline[key] != value:
        faults.append(f"{key} {candidate_outline[key]}, reference {value}")
for name in sorted(set(reference_pins) | set(candidate_pins)):
    if name not in candidate_pins:
        faults.append(f"pin {name} missing")
    elif name not in reference_pins:
        faults.append(f"pin {name} added")
    elif candidate_pins[name] != reference_pins[name]:
        faults.append(f"pin {name} differs")
print(f"lef-pins: {len(candidate_pins)} pins and the outline of {candidate_path} against {reference_path}")
for fault in faults[:20]:
    print(f"lef-pins: {fault}")
if faults:
    print(f"LEF PINS FAIL: {len(faults)} differences")
    sys.exit(1)
print("LEF PINS PASS")
