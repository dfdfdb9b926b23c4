#!/usr/bin/env bash
# Four-state run of the RTL in poppy: tools/fourstate.sh WORK [PATCH OUTPUT]

set -euo pipefail

work=$1
patch_file=${2:-}
expected=${3:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${FOURSTATE_SEED:-1}
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

# sources, patched in a copy when asked
mapfile -t design < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "${DESIGN_JSON:-design.json}")
if [[ -n "$patch_file" ]]; then
  mkdir -p "$work/copy"
  cp --parents "${design[@]}" "$work/copy"
  patch -s -p1 -d "$work/copy" < "$patch_file"
  design=("${design[@]/#/$work/copy/}")
fi
printf '%s\n' "${design[@]}" tb/models/*.sv "$kit"/asap7sc7p5t_{SEQ_RVT_TT_220101,AO_RVT_TT_201020,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v \
  tests/fourstate/wdf_engine_fourstate_tb.sv > "$work/files.f"

set +e
poppy sim -f "$work/files.f" --top wdf_engine_fourstate_tb --timescale 1ns/1ps --seed "$seed" \
  --threads "$threads" > "$work/run.log" 2>&1
status=$?
set -e

if [[ -z "$patch_file" ]]; then
  grep -m 5 -e '^ERROR' -e 'FOURSTATE' "$work/run.log" || tail -n 20 "$work/run.log"
  if [[ $status -eq 0 ]] && grep -q '^FOURSTATE PASS' "$work/run.log"; then
    exit 0
  fi
  echo "fourstate: failed (exit $status), see $work/run.log" >&2
  exit 1
fi

# A patched copy must fail with OUTPUT, the output that lost its reset, seen unknown.
if [[ $status -ne 0 ]] && grep -q "control output unknown.* $expected x" "$work/run.log"; then
  grep -m 1 "$expected x" "$work/run.log"
  echo "fourstate: the copy without a reset on $expected fails, as it should"
  exit 0
fi
tail -n 20 "$work/run.log"
echo "fourstate: the copy without a reset on $expected was not caught (exit $status)" >&2
exit 1
