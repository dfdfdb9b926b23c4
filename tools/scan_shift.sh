#!/usr/bin/env bash
# Scan shift of a placed netlist in poppy: tools/scan_shift.sh NETLIST CHAINS WORK [broken]

set -euo pipefail

netlist=$1
chains=$2
work=$3
expect=${4:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
rm -rf "$work"
mkdir -p "$work"
for input in "$netlist" "$chains"; do
  if [[ ! -f "$input" ]]; then
    echo "scan-shift: $input is missing" >&2
    exit 1
  fi
done

# cell models, chain lengths and the place of every scan flop
python3 tests/scan/cell_models.py "$kit" "$work/cells.v"
python3 tests/scan/chain_map.py "$chains" "$work/scan_chain_map.svh"
printf '%s\n' "$work/cells.v" tb/models/*.sv "$netlist" tests/scan/wdf_engine_scan_shift_tb.sv > "$work/files.f"

# cells run without their specify blocks, from unknown flops
set +e
poppy sim -f "$work/files.f" --top wdf_engine_scan_shift_tb -nospecify --timescale 1ns/1ps \
  -I "$work" --seed 1 --threads "$threads" > "$work/run.log" 2>&1
status=$?
set -e
grep -v -e '^ *Time:' -e '^ERROR' "$work/run.log" | grep -e '^chain' -e 'out of their place' -e 'SCAN SHIFT' || tail -n 20 "$work/run.log"

# a broken copy must fail on its chains
if [[ "$expect" == broken ]]; then
  if [[ $status -ne 0 ]] && grep -q 'SCAN SHIFT FAIL' "$work/run.log"; then
    echo "scan-shift: the broken copy fails, as it should"
    exit 0
  fi
  echo "scan-shift: the broken copy was not caught (exit $status)" >&2
  exit 1
fi
if [[ $status -eq 0 ]] && grep -q '^SCAN SHIFT PASS' "$work/run.log"; then
  exit 0
fi
echo "scan-shift: failed (exit $status), see $work/run.log" >&2
exit 1
