#!/usr/bin/env bash
# The views check on broken copies of the views, one fault at a time, each of which must fail:
# tests/views/views_faults.sh VIEWS DEF ARRIVALS SIGNOFF_TIMING WORK

set -uo pipefail

views=$1
layout_def=$2
arrivals=$3
signoff_timing=$4
work=$5
rm -rf "$work"
mkdir -p "$work"

# in_valid's pin moved 1 um along the west edge
pin_moved() {
  python3 - "$1/wdf_engine.lef" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r"(PIN in_valid\n.*?RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.S)
x1, y1, x2, y2 = (float(value) for value in pin.groups()[1:])
moved = f"{pin.group(1)}{x1:.3f} {y1 + 1:.3f} {x2:.3f} {y2 + 1:.3f}"
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
PYTHON
}

# in_data[5]'s setup at the slow corner 40 ps earlier, a changed arc that makes the model optimistic
setup_changed() {
  python3 - "$1/wdf_engine_slow.lib" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = text.index('pin("in_data[5]")')
pin_end = text.index('pin(', pin + 1)
# both tables of the pin's setup check, since the timer takes the larger
check = text.index("timing_type : setup_rising;", pin)
group_end = min(text.find("timing()", check), pin_end)
part = re.sub(r'values\("[^;]*\);', lambda table: re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) - 40:.2f}", table.group(0)),
              text[check:group_end])
text = text[:check] + part + text[group_end:]
open(path, "w").write(text)
PYTHON
}

# the slow parasitics cut off after the first half of their nets
parasitics_cut() {
  local spef=$1/wdf_engine_slow.spef
  local half
  half=$(( $(grep -c '^\*D_NET' "$spef") / 2 ))
  rm "$spef"
  awk -v half="$half" '/^\*D_NET/ && ++nets > half { exit } { print }' "$views/wdf_engine_slow.spef" > "$spef"
}

# the input budget of the constraints given through a variable
budget_variable() {
  sed -i '0,/^set_input_delay /s//set budget 430\nset_input_delay /' "$1/wdf_engine.sdc"
}

status=0
for fault in pin_moved:pins setup_changed:timing_slow parasitics_cut:parasitics_slow budget_variable:constraints; do
  name=${fault%%:*}
  expected=${fault#*:}
  copy=$work/$name/views
  mkdir -p "$copy"
  for file in wdf_engine.lef wdf_engine.sdc wdf_engine_slow.lib wdf_engine_fast.lib; do
    cp "$views/$file" "$copy/$file"
  done
  for file in wdf_engine.v wdf_engine_slow.spef wdf_engine_fast.spef; do
    ln -s "$(realpath "$views/$file")" "$copy/$file"
  done
  "$name" "$copy"
  if tests/views/check_views.sh "$copy" "$layout_def" "$arrivals" "$signoff_timing" "$work/$name/check" \
    "$work/$name/check_views.txt" > "$work/$name/log" 2>&1; then
    echo "views-faults: $name passed the check"
    status=1
  elif ! grep -q "^FAIL  ${expected//_/ }" "$work/$name/check_views.txt"; then
    echo "views-faults: $name failed, but not at $expected"
    status=1
  else
    echo "views-faults: $name fails at $expected, as it should"
    grep "^FAIL" "$work/$name/check_views.txt"
  fi
done
exit $status
