#!/usr/bin/env bash
# eqcheck of a netlist against the RTL: tools/equivalence.sh NETLIST STAGES WORK [scan]

set -euo pipefail

netlist=$1
stages=$2
work=$3
scan=${4:-}
threads=${THREADS:-4}
budget_s=${EQUIVALENCE_BUDGET_S:-1500}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
for input in "$netlist" "$stages"; do
  if [[ ! -e "$input" ]]; then
    echo "equivalence: $input is missing" >&2
    exit 1
  fi
done

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "${DESIGN_JSON:-design.json}")
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "${DESIGN_JSON:-design.json}")
clocks=$(python3 -c 'import json, sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "${DESIGN_JSON:-design.json}")
mapfile -t liberty < <(echo 'source flow/config.tcl; puts [join [dict get $liberty slow] \n]' | tclsh)

# Reference. With scan, scan_en is held at 0 and scan_out is compared in neither design, so
# the netlist must come without it.
libraries=()
for file in "${liberty[@]}"; do
  libraries+=(--lib "$file")
done
remove=()
constants=""
if [[ "$scan" == scan ]]; then
  remove=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
fi
gatesyn ref --top "$top" "${libraries[@]}" "${remove[@]}" --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"
  echo "equivalence: the reference could not be written" >&2
  exit 1
}

# An x of the RTL (an index past an array's end, say) may take any value in the netlist.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/equivalence: reference finding: /'
fi

# registers that an ECO kept under the names of an earlier synthesis take the current names
python3 tests/equivalence/register_names.py "$netlist" "$(dirname "$stages")/$top.v" "$work/in/net.v"
cp -al "$stages" "$work/in/stages" 2>/dev/null || cp -r "$stages" "$work/in/stages"

liberty_list=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
$constants
hints: ['in/stages']
budget_wall_s: $budget_s
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 passes: a real fault can also end as 2, no answer.
set +e
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
echo "$status" > "$work/eqcheck_status"
grep -v 'search is at work' "$work/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | tail -n 15
if [[ $status -ne 0 ]]; then
  echo "equivalence: $netlist is not proved equal to the RTL (eqcheck exit $status), see $work" >&2
  exit 1
fi
echo "equivalence: $netlist equals the RTL"
