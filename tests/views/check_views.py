"""Hand-off views read as the chip reads them, held against the final layout and the sign-off run:
check_views.py VIEWS DEF SIGNOFF_TIMING WORK REPORT"""

import math
import re
import sys
from collections import defaultdict

views, def_path, signoff_timing, work, report_path = sys.argv[1:6]
top = "wdf_engine"
corners = {"slow": "SS", "fast": "FF"}

# Port slack of the model against sign-off's: 2 ps and 5% of the delay inside the block that the
# check spans where the model is optimistic, and 10% where it is pessimistic (derived in the run
# record of the views)
tolerance_floor_ps = 2.0
tolerance_share = 0.05
pessimism_share = 0.10

# pin sides by interface, from the specification's floorplan
sides = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"apb_|scan_", "north"),
    (r"core_clk$|core_rst_n$", "south"),
]

lines = []
failures = 0


def verdict(name, ok, text):
    global failures
    if not ok:
        failures += 1
    line = f"{'ok' if ok else 'FAIL':<5} {name:<16} {text}"
    lines.append(line)
    print(line)


def fail_now(text):
    print(f"check-views: {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail_now(f"can't read {path}: {error}")


def dbu(value):
    return round(float(value) * 1000)


# abstract
lef = read(f"{views}/{top}.lef")
size = re.search(r"MACRO\s+" + top + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.S)
if not size:
    fail_now(f"{top}.lef has no SIZE")
lef_size = (dbu(size.group(1)), dbu(size.group(2)))

def lef_shapes(body):
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        if "RECT" in words:
            at = words.index("RECT") + 1
            shapes.append((layer, tuple(dbu(value) for value in words[at:at + 4])))
    return shapes


lef_pins = {}
lef_directions = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.S | re.M):
    lef_pins[name] = sorted(lef_shapes(body))
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    lef_directions[name] = direction.group(1) if direction else None

obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", lef, re.S | re.M)
lef_obstructions = defaultdict(list)
for layer, rect in lef_shapes(obstruction.group(1) if obstruction else ""):
    lef_obstructions[layer].append(rect)


# final DEF: outline, pins and the supply stripes
def transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
    a, b, c, d = turns[orientation]
    xs = [a * x + b * y + origin[0] for x, y in ((x1, y1), (x2, y2))]
    ys = [c * x + d * y + origin[1] for x, y in ((x1, y1), (x2, y2))]
    return (min(xs), min(ys), max(xs), max(ys))


die = None
def_nets = 0
def_pins = {}
def_directions = {}
stripes = defaultdict(list)
section = None
entry = []
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
        elif words[0] == "NETS" and section is None:
            def_nets = int(words[1])
        elif words[0] in ("PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            entry += words
            if entry[-1].endswith(";"):
                name = entry[1]
                ports = []
                tokens = iter(entry)
                for token in tokens:
                    if token == "PORT" or (token == "LAYER" and not ports):
                        ports.append({"shapes": []})
                    if token == "LAYER":
                        layer = next(tokens)
                        numbers = []
                        while len(numbers) < 4:
                            word = next(tokens)
                            if re.fullmatch(r"-?\d+", word):
                                numbers.append(int(word))
                        ports[-1]["shapes"].append((layer, tuple(numbers)))
                    elif token in ("PLACED", "FIXED", "COVER"):
                        next(tokens)
                        x = int(next(tokens))
                        y = int(next(tokens))
                        next(tokens)
                        ports[-1]["at"] = ((x, y), next(tokens))
                    elif token == "DIRECTION":
                        def_directions[name] = next(tokens)
                def_pins[name] = sorted((layer, transform(rect, *port["at"]))
                                        for port in ports for layer, rect in port["shapes"])
                entry = []
        elif section == "SPECIALNETS":
            found = re.search(r"(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
            if found:
                layer, width, x1, y1, x2, y2 = found.groups()
                width, x1, y1 = int(width), int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width // 2
                if x1 == x2:
                    rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                else:
                    rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                stripes[layer].append(rect)
if die is None or not def_pins:
    fail_now(f"{def_path} has no DIEAREA or no PINS")
width, height = die[2] - die[0], die[3] - die[1]

verdict("size", lef_size == (width, height),
        f"abstract {lef_size[0] / 1000:.3f} x {lef_size[1] / 1000:.3f} um, layout {width / 1000:.3f} x {height / 1000:.3f} um")

# every pin of the layout, on its layer, at its place, with its direction
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
moved = sorted(name for name in set(def_pins) & set(lef_pins) if def_pins[name] != lef_pins[name])
turned = sorted(name for name in set(def_pins) & set(lef_pins)
                if lef_directions.get(name) != def_directions.get(name))
verdict("pins", not (missing or extra or moved or turned),
        f"{len(lef_pins)} in the abstract, {len(def_pins)} in the layout; missing {missing[:3]}, "
        f"extra {extra[:3]}, moved or on another layer {moved[:3]}, direction {turned[:3]}")


def side_of(rect):
    x1, y1, x2, y2 = rect
    touched = [edge for edge, hit in (("west", x1 <= die[0]), ("east", x2 >= die[2]),
                                      ("south", y1 <= die[1]), ("north", y2 >= die[3])) if hit]
    return touched[0] if len(touched) == 1 else "inside" if not touched else "corner"


by_side = defaultdict(list)
wrong = []
layers = defaultdict(set)
for name, shapes in sorted(lef_pins.items()):
    if name in ("VDD", "VSS"):
        continue
    pin_sides = {side_of(rect) for _, rect in shapes}
    side = pin_sides.pop() if len(pin_sides) == 1 else "several"
    by_side[side].append(name)
    layers[side].update(layer for layer, _ in shapes)
    wanted = next((edge for pattern, edge in sides if re.match(pattern, name)), None)
    if wanted != side:
        wrong.append(f"{name} on {side}, wanted {wanted}")
verdict("sides", not wrong,
        "; ".join(f"{side} {len(names)} on {'/'.join(sorted(layers[side]))}" for side, names in sorted(by_side.items()))
        + (f"; {wrong[:3]}" if wrong else ""))

# obstructions: the whole die on M1 to M7, nothing over the supply pins
outline = (die[0], die[1], die[2], die[3])
closed = sorted(layer for layer, rects in lef_obstructions.items() if outline in rects)
signal_layers = [f"M{number}" for number in range(1, 8)]
supply_shapes = [rect for name in ("VDD", "VSS") for _, rect in lef_pins.get(name, [])]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


over_pins = sorted(layer for layer, rects in lef_obstructions.items()
                   if layer == "M9" and any(overlaps(rect, pin) for rect in rects for pin in supply_shapes))
verdict("obstructions", closed == signal_layers and not over_pins,
        f"whole die closed on {','.join(closed) or 'no layer'}, partly on "
        f"{','.join(sorted(set(lef_obstructions) - set(closed))) or 'no layer'}"
        + (f"; over the supply pins on {over_pins}" if over_pins else ""))

# supply pins: the M9 straps of the layout
supply_ok = True
supply_text = []
for name in ("VDD", "VSS"):
    shapes = lef_pins.get(name, [])
    pin_layers = {layer for layer, _ in shapes}
    on_straps = all(rect in stripes["M9"] for _, rect in shapes)
    supply_ok &= bool(shapes) and pin_layers == {"M9"} and on_straps
    supply_text.append(f"{name} {len(shapes)} on {','.join(sorted(pin_layers)) or 'nothing'}"
                       f"{'' if on_straps else ' off the straps'}")
strap_count = len(stripes["M9"])
supply_ok &= sum(len(lef_pins.get(name, [])) for name in ("VDD", "VSS")) == strap_count
verdict("supply", supply_ok, f"{', '.join(supply_text)}; the layout has {strap_count} M9 straps")


# timing models: cell, area, ports
def liberty_ports(text):
    widths = {}
    for name, body in re.findall(r"\n\s*type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if width:
            widths[name] = int(width.group(1))
    found = set()
    for kind, name in re.findall(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text):
        if kind == "bus":
            bus_type = re.search(r"bus\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)", text)
            count = widths.get(bus_type.group(1), 0) if bus_type else 0
            found.update(f"{name}[{bit}]" for bit in range(count))
        else:
            found.add(name)
    return found


signal_pins = set(lef_pins) - {"VDD", "VSS"}
for corner in corners:
    text = read(f"{views}/{top}_{corner}.lib")
    area = re.search(r"cell\s*\(\s*\"?" + top + r"\"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)", text)
    die_area = width * height / 1e6
    area_ok = bool(area) and abs(float(area.group(1)) - die_area) < 0.01
    ports = liberty_ports(text)
    verdict(f"model {corner}", area_ok and ports == signal_pins,
            f"area {area.group(1) if area else 'none'} um2 for a die of {die_area:.3f}; {len(ports)} ports "
            f"for {len(signal_pins)} signal pins, missing {sorted(signal_pins - ports)[:3]}, "
            f"extra {sorted(ports - signal_pins)[:3]}")

# netlist ports
netlist = read(f"{views}/{top}.v")
module = re.search(r"^module\s+" + top + r"\b.*?;(.*?)^endmodule", netlist, re.S | re.M)
netlist_ports = {}
for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1) if module else "", re.M):
    for name in names.split(","):
        name = name.strip()
        if bus:
            high, low = (int(value) for value in bus[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                netlist_ports[f"{name}[{bit}]"] = direction
        else:
            netlist_ports[name] = direction
turned = sorted(name for name, direction in netlist_ports.items()
                if lef_directions.get(name) != direction.upper())
verdict("netlist", set(netlist_ports) == signal_pins and not turned,
        f"{len(netlist_ports)} ports, {len(signal_pins)} signal pins in the abstract; "
        f"direction unlike the abstract's {turned[:3] or 'none'}")

# parasitics: the design's ports, and a wire for every net but the few that have none
for corner in corners:
    path = f"{views}/{top}_{corner}.spef"
    design = None
    spef_ports = set()
    wired = 0
    in_ports = False
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    wired += 1
                    in_ports = False
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
                elif line.startswith("*PORTS"):
                    in_ports = True
                elif in_ports and line.strip():
                    word = line.split()[0]
                    if word.startswith("*") and not word[1:].isdigit():
                        in_ports = False
                    else:
                        spef_ports.add(word)
    except OSError as error:
        fail_now(f"can't read {path}: {error}")
    name_map = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*PORTS"):
                break
            found = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
            if found:
                name_map[found.group(1)] = re.sub(r"\\(.)", r"\1", found.group(2))
    ports = {name_map.get(port, port) for port in spef_ports}
    verdict(f"parasitics {corner}", design == top and ports >= signal_pins and wired >= 0.999 * def_nets,
            f"{wired} nets with wires of {def_nets} in the layout, {len(ports & signal_pins)} of "
            f"{len(signal_pins)} ports")

# constraints: plain values only, readable without the project's procedures
sdc = read(f"{views}/{top}.sdc")
queries = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
unreadable = []
for number, line in enumerate(sdc.splitlines(), 1):
    text = line.strip()
    if not text or text.startswith("#"):
        continue
    unbraced = re.sub(r"\{[^{}]*\}", "{}", text)
    commands = re.findall(r"\[\s*(\w+)", unbraced)
    if (re.match(r"(set|proc|source|if|foreach|for|while|expr)\s", text) or "$" in unbraced
            or any(command not in queries for command in commands)):
        unreadable.append(number)
units = re.search(r"^set_units\s.*-time\s+ps\b.*-capacitance\s+fF\b", sdc, re.M)
clocks = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)", sdc, re.M)
verdict("constraints", not unreadable and bool(units) and len(clocks) == 2,
        f"{len(sdc.splitlines())} lines, clocks {', '.join(f'{name} {period} ps' for name, period in clocks)}; "
        f"units {'given' if units else 'missing'}; lines with variables, expressions or other "
        f"commands {unreadable[:5] or 'none'}")


# Port timing: the model timed as a macro against the sign-off run. Sign-off keeps the worst path
# of each endpoint, so an output's slack is exact. An input's worst slack lies between the
# least slack of the endpoints that it reaches (a bound from below) and that of the paths which
# start at it (from above). Both are equal where the input is the worst start of its worst end.
output_pins = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out", "rdata_out"}
sequential = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
loads = defaultdict(list)
drives = defaultdict(list)
statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
for cell, instance, connections in statement.findall(module.group(1) if module else ""):
    if cell in ("input", "output", "wire", "assign"):
        continue
    instance = instance.strip().lstrip("\\")
    for pin, net in connection.findall(connections):
        net = net.strip()
        if not net:
            continue
        members = [(pin, net)]
        if net.startswith("{"):
            bits = [member.strip() for member in net[1:-1].split(",")]
            members = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        for pin_name, member in members:
            member = member.lstrip("\\").strip()
            if pin in output_pins:
                drives[instance].append(member)
            else:
                loads[member].append((instance, pin_name, bool(sequential.match(cell))))


def endpoints(port):
    found = set()
    seen = {port}
    nets = [port]
    while nets:
        net = nets.pop()
        for instance, pin, is_sequential in loads[net]:
            if is_sequential:
                found.add(f"{instance}/{pin}")
                continue
            for driven in drives[instance]:
                if driven not in seen:
                    seen.add(driven)
                    nets.append(driven)
    return found


def signoff_slack(corner):
    path = f"{signoff_timing}/func/{corners[corner]}/sta.tsv"
    at_end = {}
    from_start = {}
    try:
        with open(path) as facts:
            for line in facts:
                if not line.startswith("slack\t"):
                    continue
                _, side, role, at_port, slack, end, start = line.rstrip("\n").split("\t")
                check = "setup" if side == "max" else "hold"
                value = float(slack) * 1000
                at_end[(end, check)] = min(value, at_end.get((end, check), math.inf))
                if role in ("setup", "hold", "output setup", "output hold") and start in signal_pins:
                    from_start[(start, check)] = min(value, from_start.get((start, check), math.inf))
    except OSError as error:
        fail_now(f"can't read {path}: {error}")
    return at_end, from_start


reached = {}
timing_rows = []
for corner in corners:
    at_end, from_start = signoff_slack(corner)
    compared = exact = 0
    misses = []
    for line in read(f"{work}/port_timing_{corner}.tsv").splitlines()[1:]:
        port, direction, check, slack, span = line.split("\t")
        if slack == "none":
            misses.append(f"{port} {check}: no path in the model")
            continue
        slack, span = float(slack), float(span)
        if direction == "output":
            low = high = at_end.get((port, check), math.inf)
        else:
            if port not in reached:
                reached[port] = endpoints(port)
            high = from_start.get((port, check), math.inf)
            low = min([at_end.get((end, check), math.inf) for end in reached[port]] + [high])
        if math.isinf(low):
            misses.append(f"{port} {check}: no timed end in sign-off")
            continue
        tolerance = tolerance_floor_ps + tolerance_share * span
        pessimism = tolerance_floor_ps + pessimism_share * span
        compared += 1
        exact += low == high
        if not low - pessimism <= slack <= high + tolerance:
            misses.append(f"{port} {check}: model {slack:.1f} ps, sign-off "
                          f"{low:.1f}{'' if low == high else f' to {high:.1f}'} ps, tolerance "
                          f"{tolerance:.1f} above and {pessimism:.1f} below")
        timing_rows.append((corner, port, check, slack, low, high, tolerance))
    verdict(f"timing {corner}", not misses and compared > 0,
            f"{compared} port checks against {corners[corner]}, {exact} of them exact"
            f"{'; ' + '; '.join(misses[:4]) if misses else ''}")

# worst slack of each interface, as the integration notes give it
interfaces = [("ingress", r"in_"), ("egress", r"out_"), ("APB", r"apb_")]
summary = ["", f"{'corner':<7} {'interface':<9} {'check':<6} {'model_ps':>9} {'signoff_ps':>11} {'port':<16}"]
for corner in corners:
    for label, pattern in interfaces:
        for check in ("setup", "hold"):
            rows = [row for row in timing_rows if row[0] == corner and row[2] == check and re.match(pattern, row[1])]
            if rows:
                row = min(rows, key=lambda row: row[3])
                signoff_text = f"{row[4]:.1f}" if row[4] == row[5] else f"{row[4]:.1f}-{row[5]:.1f}"
                summary.append(f"{corner:<7} {label:<9} {check:<6} {row[3]:9.1f} {signoff_text:>11} {row[1]:<16}")

lines += summary
lines.append(f"VIEWS {'FAIL' if failures else 'PASS'}")
print("\n".join(summary))
print(lines[-1])
with open(report_path, "w") as report:
    report.write("# generated by tests/views/check_views.py\n" + "\n".join(lines) + "\n")
with open(f"{work}/port_timing.tsv", "w") as table:
    table.write("corner\tport\tcheck\tmodel_ps\tsignoff_low_ps\tsignoff_high_ps\ttolerance_ps\n")
    table.writelines(f"{corner}\t{port}\t{check}\t{model:.3f}\t{low:.3f}\t{high:.3f}\t{tolerance:.3f}\n"
                     for corner, port, check, model, low, high, tolerance in timing_rows)
sys.exit(1 if failures else 0)
