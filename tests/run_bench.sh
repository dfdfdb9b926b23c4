#!/usr/bin/env bash
# Builds the testbench with Verilator into build/tb and runs it, every run or the tests named, until a failure
# (BENCH_RTL replaces the design's file list, BENCH_ARGS adds plusargs to each run)

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/tb
mkdir -p "$work"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
period_ns=0.952
seed=${BENCH_SEED:-1}

runs=(
  "+test=workload"
  "+test=idle"
  "+test=partial16"
  "+test=single"
  "+test=resets +seed=1"
  "+test=backpressure"
  "+test=frames"
  "+test=paced_throughput"
  "+test=paced32"
  "+test=circuits"
  "+test=edges"
)

# design files: design.json when it is there, else packages first
if [[ -n "${BENCH_RTL:-}" ]]; then
  read -r -a design <<< "$BENCH_RTL"
elif [[ -f design.json ]]; then
  mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t listed < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
  if [[ ${#listed[@]} -gt 0 ]]; then
    runs=("${listed[@]}")
  fi
else
  mapfile -t design < <(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi
if [[ ! " ${design[*]} " =~ " rtl/wdf_engine.sv " && -z "${BENCH_RTL:-}" ]]; then
  echo "run_bench: rtl/wdf_engine.sv is missing" >&2
  exit 1
fi

# bench files with the memory models, and the kit's cell models
bench=(tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
  tb/models/fakeregfile_128x64.sv tb/wdf_engine_tb.sv)
if [[ -f design.json ]]; then
  mapfile -t listed < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
  for file in "${listed[@]}"; do
    if [[ ! " ${bench[*]} " =~ " $file " ]]; then
      bench+=("$file")
    fi
  done
fi
models=("$kit"/stdcell/asap7sc7p5t_{SEQ_RVT_TT_220101,AO_RVT_TT_201020,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v)

# build
start=$(date +%s.%N)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module wdf_engine_tb --Mdir "$work/obj" -o wdf_engine_tb \
  "${design[@]}" "${models[@]}" "${bench[@]}" > "$work/build.log" 2>&1 || {
  tail -n 30 "$work/build.log"
  echo "run_bench: build failed, see $work/build.log" >&2
  exit 1
}
printf 'build %.1f s\n' "$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"

# runs
total=0
for run in "${runs[@]}"; do
  test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$run")
  if [[ $# -gt 0 && ! " $* " =~ " $test " ]]; then
    continue
  fi
  name=$(sed 's/^+//; s/ +/,/g' <<< "$run")
  log="$work/$name.log"
  start=$(date +%s.%N)
  # the reset runs start from random flop and memory contents
  start_state=+verilator+rand+reset+0
  if [[ "$test" == resets ]]; then
    start_state=+verilator+rand+reset+2
  fi
  # shellcheck disable=SC2086
  "$work/obj/wdf_engine_tb" $run ${BENCH_ARGS:-} +verilator+quiet +verilator+seed+"$seed" \
    $start_state +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { print a + b }')
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [[ "$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    grep -m 1 'BENCH FAIL' "$log" || tail -n 5 "$log"
    exit 1
  fi
done
printf 'all runs %.1f s\n' "$total"
