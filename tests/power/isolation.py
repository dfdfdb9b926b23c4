"""Operand isolation seen in the runs' pin activity: isolation.py REPORT UNUSED_PORTS RUN:PIN_SAIF..."""

import re
import sys
from collections import defaultdict

report_path = sys.argv[1]
unused_ports = {int(port) for port in sys.argv[2].split(",")}
runs = [argument.split(":", 1) for argument in sys.argv[3:]]
lanes = 3

entry = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
operand = re.compile(r"g_lane\[(\d+)\]\.u_lane\.operand_[abc]\[\d+\]")
evaluator = re.compile(r"g_lane\[(\d+)\]\.u_lane\.bank_capture\[(\d+)\]\.port_(?:offset|constant)\[\d+\]")


def fail(message):
    print(f"isolation: {message}", file=sys.stderr)
    sys.exit(1)


# clock and output toggles of each register group, summed over its flops
def group_toggles(path):
    groups = defaultdict(lambda: [0, 0, 0])
    instance = None
    try:
        saif = open(path)
    except OSError as error:
        fail(f"no activity: {error}")
    with saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                instance = re.sub(r"\\(.)", r"\1", line.split(None, 1)[1])
                found = operand.match(instance) or evaluator.match(instance)
                if found:
                    lane = int(found.group(1))
                    key = ("operand", lane) if found.re is operand else (f"port {found.group(2)}", lane)
                    groups[key][2] += 1
                else:
                    key = None
                continue
            match = entry.fullmatch(line)
            if match and key:
                pin, toggles = match.group(1), int(match.group(5))
                if pin == "CLK":
                    groups[key][0] += toggles
                elif pin in ("Q", "QN"):
                    groups[key][1] += toggles
    return groups


counts = {name: group_toggles(path) for name, path in runs}
names = [name for name, _ in runs]
expected = [("operand", lane) for lane in range(lanes)] + \
    [(f"port {port}", lane) for port in range(4) for lane in range(lanes)]
for name in names:
    absent = [key for key in expected if key not in counts[name]]
    if absent:
        fail(f"the {name} run has no registers of {absent[0][0]} in lane {absent[0][1]}")

lines = ["", "operand isolation: toggles over each run's window, clock edges and register outputs",
         f"{'registers':<10} {'lane':>4} {'flops':>5} " + " ".join(f"{name + ' clock':>16} {name + ' data':>15}" for name in names)]
for key in expected:
    flops = counts[names[0]][key][2]
    lines.append(f"{key[0]:<10} {key[1]:>4} {flops:>5} " +
                 " ".join(f"{counts[name][key][0]:>16} {counts[name][key][1]:>15}" for name in names))

# Registers that must not move: every evaluator input of a port without a nonlinear element,
# and every operand and evaluator register while the engine is idle.
failed = []
for name in names:
    for key in expected:
        clock, data, _ = counts[name][key]
        idle = name == "idle"
        unused = key[0] != "operand" and int(key[0].split()[1]) in unused_ports
        if data and (idle or unused):
            failed.append(f"{key[0]} registers of lane {key[1]} toggle {data} times in the {name} run")
        if clock and idle:
            failed.append(f"{key[0]} registers of lane {key[1]} see {clock} clock edges in the {name} run")
lines.append(f"ISOLATION {'FAIL' if failed else 'PASS'}" + (f": {'; '.join(failed[:3])}" if failed else ""))

with open(report_path, "a") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
