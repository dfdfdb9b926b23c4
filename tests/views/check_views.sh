#!/usr/bin/env bash
# Hand-off views read as the chip reads them, against the final layout and the sign-off run:
# tests/views/check_views.sh VIEWS DEF ARRIVALS SIGNOFF_TIMING WORK REPORT

set -euo pipefail

views=$1
layout_def=$2
arrivals=$3
signoff_timing=$4
work=$5
report=$6

rm -rf "$work"
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"
for input in "$views"/wdf_engine{.lef,.sdc,.v,_slow.lib,_fast.lib,_slow.spef,_fast.spef} "$layout_def" "$arrivals" \
  "$signoff_timing"/func/{SS,FF}/sta.tsv; do
  if [[ ! -f "$input" ]]; then
    echo "check-views: $input is missing" >&2
    exit 1
  fi
done

# a top with the block as its only instance, every port wired straight through
python3 - "$views/wdf_engine.v" "$work/wrapper.v" <<'PYTHON'
import re
import sys

netlist, wrapper = sys.argv[1:3]
text = open(netlist).read()
module = re.search(r"^module\s+wdf_engine\b.*?;(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"check-views: {netlist} has no module wdf_engine")
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M)
ports = [(direction, bus or "", name.strip()) for direction, bus, names in declarations for name in names.split(",")]
with open(wrapper, "w") as out:
    out.write("module views_top (\n  " + ",\n  ".join(name for _, _, name in ports) + "\n);\n")
    out.writelines(f"  {direction} {bus} {name};\n" for direction, bus, name in ports)
    out.write("  wdf_engine block (\n    " + ",\n    ".join(f".{name}({name})" for _, _, name in ports) + "\n  );\nendmodule\n")
PYTHON

# Sign-off counts each port budget from one register's clock arrival, late for setup and early
# for hold. The layout's own arrivals at that register go with the model, which comes from the
# same extraction.
python3 - "$signoff_timing" "$arrivals" "$work/reference.tsv" <<'PYTHON'
import sys

signoff_timing, arrivals_path, reference_path = sys.argv[1:4]
arrivals = {}
for line in open(arrivals_path).read().splitlines()[1:]:
    corner, clock, early, late, pin = line.split("\t")
    arrivals[(corner, clock, pin)] = (early, late)
with open(reference_path, "w") as out:
    out.write("corner\tclock\tearly_ps\tlate_ps\tpin\n")
    for corner, code in (("slow", "SS"), ("fast", "FF")):
        for line in open(f"{signoff_timing}/func/{code}/sta.tsv"):
            if line.startswith("reference\t"):
                _, clock, pin, _ = line.rstrip("\n").split("\t")
                if (corner, clock, pin) not in arrivals:
                    sys.exit(f"check-views: no arrival of {clock} at {pin} in {arrivals_path}")
                early, late = arrivals[(corner, clock, pin)]
                out.write(f"{corner}\t{clock}\t{early}\t{late}\t{pin}\n")
PYTHON

for corner in slow fast; do
  MODEL=$views/wdf_engine_$corner.lib WRAPPER=$work/wrapper.v REFERENCE=$work/reference.tsv CORNER=$corner \
    OUT=$work/port_timing_$corner.tsv \
    sta -no_init -no_splash -exit tests/views/port_timing.tcl > "$work/sta_$corner.log" 2>&1 || {
    tail -n 20 "$work/sta_$corner.log"
    echo "check-views: the timing of the $corner model failed, see $work/sta_$corner.log" >&2
    exit 1
  }
done

python3 tests/views/check_views.py "$views" "$layout_def" "$signoff_timing" "$work" "$report"
