#!/usr/bin/env python3
"""Functional ECO: which inputs of registers and macros a new netlist changes, and their cones.

The start is the routed layout's netlist, the change a netlist synthesized from the new RTL.
Registers, clock gates, macros and ports keep their names from one to the other, while the logic
between them is mapped anew. Every net is evaluated over random patterns that each such
boundary draws from its name. An input of a register, clock gate or macro, or an output port,
whose values differ, or that is new, is an endpoint of the change. Its cone in the new netlist is
copied back to the boundary or to the first net whose values a net of the layout already has,
which is then used as it stands. Random patterns can miss a difference that few input values
show: the equivalence check of the final netlist against the new RTL catches that.

    eco_cones.py LAYOUT.v NEW.v LIBERTY_LIST OUT.tcl REPORT.txt
"""

import gzip
import hashlib
import re
import sys
from collections import defaultdict


# liberty: pin directions, output functions and the cells that hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = {"out": set(), "in": set(), "state": False, "functions": {}}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus|pg_pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2) if match.group(1) != "pg_pin" else None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    (cell["out"] if match.group(1) == "output" else cell["in"]).add(pin)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["functions"][pin] = compile_function(match.group(1))
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["state"] = True
    return cells


# A Liberty function as Python over bit vectors: ! is ~, * is &, + is |; the result is masked.
def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    expression = re.sub(r"\b([01])\b", lambda m: "m" if m.group(1) == "1" else "0", expression)
    return names, eval(f"lambda v, m: ({expression}) & m")


# netlist: ports, and each instance with its cell and pin connections by bit
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},;.\[\]:]")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [net_name(part) for part in text[1:-1].split(",")]
        return parts
    return [net_name(text)]


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    ports = {}
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
                widths[name] = (high, low)
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[net_name(left)] = net_name(right)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "endmodule"):
            continue
        if cell not in cells:
            raise SystemExit(f"{path}: cell {cell} of {name} is in no Liberty file")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections):
            if not value:
                continue
            bits = split_concatenation(value)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        instances[net_name(name)] = (cell, pins)
    return ports, instances, aliases


def base_pin(pin):
    return pin.split("[")[0]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances, self.aliases = read_netlist(path, cells)
        self.index()

    def index(self):
        cells = self.cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            outputs = cells[cell]["out"]
            for pin, net in pins.items():
                if base_pin(pin) in outputs:
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.signatures = {}

    # A register that synthesis names after another kind of flop is the layout's register under
    # the layout's name.
    def rename(self, names):
        self.instances = {names.get(name, name): value for name, value in self.instances.items()}
        self.index()

    def is_boundary(self, instance):
        cell = self.instances[instance][0]
        return self.cells[cell]["state"] or is_macro(cell)

    # The value of a net over random patterns: each boundary net (port, register, clock gate or
    # macro output) gets patterns drawn from its name, so the same boundary has the same
    # patterns in both netlists, and logic is evaluated from the Liberty functions.
    def value(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.signatures[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.signatures[current] = pattern("port " + driver[1])
                stack.pop()
                continue
            _, instance, pin = driver
            if self.is_boundary(instance):
                self.signatures[current] = pattern(f"at {instance} {pin}")
                stack.pop()
                continue
            cell, pins = self.instances[instance]
            names, function = self.cells[cell]["functions"][pin]
            waiting = [pins[name] for name in names if pins.get(name) not in self.signatures]
            if waiting:
                if any(name not in pins for name in names):
                    raise SystemExit(f"{instance}: an input of {cell} is not connected")
                stack.extend(waiting)
                continue
            self.signatures[current] = function({name: self.signatures[pins[name]] for name in names}, MASK)
            stack.pop()
        return self.signatures[net]

    # inputs of registers, clock gates and macros, and output ports, with the net that each reads
    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if base_pin(pin) not in self.cells[cell]["out"]:
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = self.aliases.get(port, port)
        return found


PATTERN_BITS = 16384
MASK = (1 << PATTERN_BITS) - 1


def pattern(name):
    seed = hashlib.sha256(name.encode()).digest()
    bits = b""
    counter = 0
    while len(bits) * 8 < PATTERN_BITS:
        bits += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(bits, "little") & MASK


# one gate that a changed input may take behind its old net, in the order tried
PATCH_GATES = (
    ("AND2x2_ASAP7_75t_R", lambda old, other: old & other),
    ("OR2x2_ASAP7_75t_R", lambda old, other: old | other),
)


def patch_name(key):
    return "patch_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{key[0]}_{key[1]}")


# the level at which an asynchronous set or reset pin of a flop is inactive, and the scan pins,
# which the layout's chains keep
INACTIVE_LEVEL = {"SETN": 1, "RESETN": 1}
SCAN_PINS = {"SE", "SI"}


def is_macro(cell):
    return cell.startswith("fake")


# Names that only the layout has: the scan chains' ends and lockup latch, which the RTL lacks
LAYOUT_ONLY_PORTS = re.compile(r"scan_out\[\d+\]$")
LAYOUT_ONLY_CELLS = re.compile(r"scan_lockup_")


def main():
    layout_path, new_path, liberty_list, tcl_path, report_path = sys.argv[1:6]
    with open(liberty_list) as handle:
        cells = read_liberty([line.strip() for line in handle if line.strip()])
    layout = Netlist(layout_path, cells)
    new = Netlist(new_path, cells)

    # Registers that synthesis names after another kind of flop keep the layout's cell and name.
    # Their set and reset pins that the new flop lacks are tied to their inactive level.
    def stem(name):
        return name.split("$")[0]

    missing = sorted(name for name in layout.instances if layout.is_boundary(name)
                     and name not in new.instances and not LAYOUT_ONLY_CELLS.match(name))
    new_only = defaultdict(list)
    for name in new.instances:
        if new.is_boundary(name) and name not in layout.instances:
            new_only[stem(name)].append(name)
    renamed = {}
    for name in missing:
        candidates = new_only.get(stem(name), [])
        if len(candidates) == 1 and cells[new.instances[candidates[0]][0]]["state"]:
            renamed[candidates[0]] = name
    new.rename(renamed)
    missing = [name for name in missing if name not in renamed.values()]
    if missing:
        raise SystemExit("registers or macros that the new netlist drops: " + ", ".join(missing[:20]))
    added = sorted(name for name in new.instances if new.is_boundary(name) and name not in layout.instances)

    layout_endpoints = layout.endpoints()
    new_endpoints = {key: net for key, net in new.endpoints().items()
                     if not (key[0] == "port" and LAYOUT_ONLY_PORTS.match(key[1]))}
    tied = {}
    for name in sorted(renamed.values()):
        layout_cell, layout_pins = layout.instances[name]
        new_cell, new_pins = new.instances[name]
        for pin in sorted(layout_pins):
            if base_pin(pin) in cells[layout_cell]["out"] or pin in new_pins or pin in SCAN_PINS:
                continue
            if pin not in INACTIVE_LEVEL:
                raise SystemExit(f"{name}: the layout's {layout_cell} has pin {pin}, which the new {new_cell} lacks")
            tied[(name, pin)] = INACTIVE_LEVEL[pin]

    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in layout_endpoints or layout.value(layout_endpoints[key]) != new.value(net):
            changed.append(key)
    tied_changed = [key for key, level in sorted(tied.items())
                    if layout.value(layout_endpoints[key]) != (MASK if level else 0)]

    # Nets of the layout by their values, driven by logic; where several share one, the net of
    # a cell other than a buffer comes first, then the smallest name.
    known = {}
    for name, (cell, pins) in layout.instances.items():
        if layout.is_boundary(name):
            continue
        for pin, net in pins.items():
            if base_pin(pin) not in cells[cell]["out"]:
                continue
            buffer = 1 if re.match(r"(BUF|HB)", cell) else 0
            rank = (buffer, name, pin)
            value = layout.value(net)
            if value not in known or rank < known[value]:
                known[value] = rank

    # A cell that the RTL instantiates and the layout lacks takes over the layout's net of the same
    # value at the root of its tree, whose old driver goes: a change of structure that the
    # function does not show.
    redrives = {}
    for name in sorted(new.instances):
        cell, pins = new.instances[name]
        if new.is_boundary(name) or name in layout.instances or "." not in name:
            continue
        for pin, net in sorted(pins.items()):
            if base_pin(pin) not in cells[cell]["out"]:
                continue
            value = new.value(net)
            roots = [layout_net for layout_net, driver in layout.driver.items()
                     if driver[0] == "inst" and not layout.is_boundary(driver[1])
                     and layout.value(layout_net) == value
                     and not any(layout.value(input_net) in (value, MASK ^ value)
                                 for input_pin, input_net in layout.instances[driver[1]][1].items()
                                 if base_pin(input_pin) not in cells[layout.instances[driver[1]][0]]["out"])]
            if len(roots) > 1:
                raise SystemExit(f"{name}: {len(roots)} nets of the layout have its value at their root")
            if roots:
                driver = layout.driver[roots[0]]
                redrives[net] = (driver[1], driver[2])

    # A changed register input whose new value is its old net ANDed or ORed with a net that the
    # layout already has takes one gate behind its old net instead of a copied cone.
    def layout_key(net):
        driver = layout.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ["port", driver[1]]
        return ["at", driver[1], driver[2]]

    patches = {}
    for key in changed:
        if key[0] == "port" or key[0] in added or key not in layout_endpoints:
            continue
        old_net = layout_endpoints[key]
        old_key = layout_key(old_net)
        if old_key is None:
            continue
        old = layout.value(old_net)
        want = new.value(new_endpoints[key])
        for cell, combine in PATCH_GATES:
            matches = [rank for value, rank in known.items() if combine(old, value) == want]
            if matches:
                other = min(matches)
                patches[key] = (cell, old_key, ["at", other[1], other[2]])
                break

    # Cones of the other changed endpoints, from each endpoint back to the boundary or a known net
    cone = set()
    reused = {}
    stack = [new_endpoints[key] for key in changed if key not in patches]
    for net in redrives:
        stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[1]
        if new.is_boundary(instance):
            continue
        value = new.value(net)
        if value in known and net not in new_endpoints.values() and net not in redrives:
            reused[net] = known[value]
            continue
        cone.add(instance)
        cell, pins = new.instances[instance]
        for pin, input_net in pins.items():
            if base_pin(pin) not in cells[cell]["out"]:
                stack.append(input_net)

    # Each net of the copy is made new, taken from a known net of the layout, or found at a pin
    # of a register, clock gate or macro of the same name, or at a port.
    def net_key(net):
        if net in reused:
            return ["at", reused[net][1], reused[net][2]]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[1] in cone:
            return ["new", net]
        return ["at", driver[1], driver[2]]

    with open(tcl_path, "w") as out:
        out.write("# written by flow/eco_cones.py from the layout's netlist and the new synthesized netlist\n")
        out.write("set eco_cells {\n")
        for instance in sorted(cone):
            cell, pins = new.instances[instance]
            connections = []
            for pin, net in sorted(pins.items()):
                if base_pin(pin) in cells[cell]["out"]:
                    connections.append([pin, ["drives", *redrives[net]] if net in redrives else ["new", net]])
                else:
                    connections.append([pin, net_key(net)])
            out.write("    {" + tcl_list([instance, cell, connections]) + "}\n")
        for key, (cell, old_key, other_key) in sorted(patches.items()):
            name = patch_name(key)
            connections = [["A", old_key], ["B", other_key], ["Y", ["new", name + "_out"]]]
            out.write("    {" + tcl_list([name, cell, connections]) + "}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for instance in added:
            cell, pins = new.instances[instance]
            connections = []
            for pin, net in sorted(pins.items()):
                if base_pin(pin) in cells[cell]["out"]:
                    connections.append([pin, ["new", net]])
                else:
                    connections.append([pin, net_key(net)])
            out.write("    {" + tcl_list([instance, cell, connections]) + "}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for key in changed:
            if key[0] == "port" or key[0] in added:
                continue
            target = ["new", patch_name(key) + "_out"] if key in patches else net_key(new_endpoints[key])
            out.write("    {" + tcl_list([key[0], key[1], target]) + "}\n")
        out.write("}\n")
        # registers of the layout that the new netlist clocks from the net of each new register
        out.write("set eco_clock_peers {\n")
        for instance in added:
            clock = new.instances[instance][1].get("CLK")
            peers = sorted(name for name, pin in new.loads.get(clock, [])
                           if pin == "CLK" and name in layout.instances
                           and cells[new.instances[name][0]]["state"] and not new.instances[name][0].startswith("ICG"))
            out.write("    {" + tcl_list([instance, peers]) + "}\n")
        out.write("}\n")
        # outputs of the layout whose nets copied cells take over
        out.write("set eco_redrives {\n")
        for net, (instance, pin) in sorted(redrives.items()):
            out.write("    {" + tcl_list([instance, pin]) + "}\n")
        out.write("}\n")
        # pins of renamed registers that go to a constant level
        out.write("set eco_tied {\n")
        for key in tied_changed:
            out.write("    {" + tcl_list([key[0], key[1], tied[key]]) + "}\n")
        out.write("}\n")
        ports = [key[1] for key in changed if key[0] == "port"]
        out.write("set eco_ports {" + tcl_list([[port, net_key(port)] for port in ports]) + "}\n")

    with open(report_path, "w") as report:
        report.write(f"cells {len(layout.instances)} in the layout's netlist, {len(new.instances)} in the new one\n")
        report.write(f"endpoints changed {len(changed)}\n")
        report.write(f"registers added {len(added)}\n")
        report.write(f"registers of another kind {len(renamed)}\n")
        report.write(f"pins tied {len(tied_changed)}\n")
        report.write(f"cells copied {len(cone)}\n")
        report.write(f"gates behind an old net {len(patches)}\n")
        report.write(f"nets taken over {len(redrives)}\n")
        report.write(f"nets of the layout used as they stand {len(reused)}\n")
        for key in changed:
            report.write(f"changed {key[0]} {key[1]}\n")
        for instance in added:
            report.write(f"added {instance}\n")
        for instance, name in sorted(renamed.items()):
            report.write(f"kind {name} is {instance} {new.instances[name][0]} in the new netlist\n")
        for key in tied_changed:
            report.write(f"tied {key[0]} {key[1]} {tied[key]}\n")
        for net, (instance, pin) in sorted(redrives.items()):
            report.write(f"taken over {instance} {pin} by {new.driver[net][1]}\n")
        for instance in sorted(cone):
            report.write(f"copied {instance} {new.instances[instance][0]}\n")
        for key, (cell, old_key, other_key) in sorted(patches.items()):
            report.write(f"gate {key[0]} {key[1]} {cell} of {' '.join(old_key)} and {' '.join(other_key)}\n")


def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[\w.$\[\]:/-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_list_item(item) for item in items)


def tcl_list_item(item):
    if isinstance(item, (list, tuple)):
        return "{" + tcl_list(item) + "}"
    return tcl_word(item)


if __name__ == "__main__":
    main()
