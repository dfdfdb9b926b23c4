#!/usr/bin/env bash
# A testbench run on a netlist in poppy, with activity over a window:
# tools/power_activity.sh NETLIST WORK TEST [FROM_NS TO_NS]

set -euo pipefail

netlist=$1
work=$2
test=$3
from_ns=${4:-}
to_ns=${5:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
if [[ ! -f "$netlist" ]]; then
  echo "power-activity: $netlist is missing" >&2
  exit 1
fi
mkdir -p "$work"

# cell models and the file list, shared by the runs in WORK
if [[ ! -f "$work/cells.v" ]]; then
  python3 tests/scan/cell_models.py "$kit" "$work/cells.v" > /dev/null
fi
sources=${BENCH_SOURCES:-.}
printf '%s\n' "$work/cells.v" "$sources"/tb/models/*.sv "$netlist" "$sources/tb/wdf_engine_tb.sv" \
  tests/power/wdf_engine_power.sv > "$work/files.f"

# activity of the engine's nets from the window's start; the harness ends the run at its close
window=()
name=$test
if [[ -n "$from_ns" ]]; then
  name=$test.window
  from_ps=$(awk -v t="$from_ns" 'BEGIN { printf "%d", t * 1000 }')
  window=(--activity "$work/$test.saif" --activity-scope wdf_engine_power.bench.dut
    --activity-from "$from_ps" +to_ns="$to_ns")
  rm -f "$work/$test.saif"
fi

# Cells run without their specify blocks, from unknown flops. The cell models set 1ns/10ps,
# which would carry over to the testbench and round the core clock's half period.
set +e
poppy sim -f "$work/files.f" --top wdf_engine_power -nospecify --timescale-override 1ns/1ps --seed 1 \
  --threads "$threads" "${window[@]}" +test="$test" +vectors="$sources/tests/cases/vectors" +period_ns=0.952 \
  > "$work/$name.log" 2>&1
status=$?
set -e
if [[ $status -ne 0 ]]; then
  grep -m 3 -e 'BENCH FAIL' -e '^ERROR' -e 'error' "$work/$name.log" || tail -n 20 "$work/$name.log"
  echo "power-activity: the $test run failed (exit $status), see $work/$name.log" >&2
  exit 1
fi
