#!/bin/bash
# Breaks a placed DEF in one way at a time and expects the floorplan check to fail on each.
# Usage: flow/floorplan_faults.sh PLACED_DEF FLOORPLAN_DEF PLAN OUT_DIR
set -u
placed=$1
floorplan=$2
plan=$3
out=$4
mkdir -p "$out"

# a 256x64 bank turned by 90 degrees
rotated_macro() {
    perl -0pe 's/(fakeram_256x64 \+ FIXED \( \d+ \d+ \)) N ;/$1 W ;/'
}

# in_valid moved to the middle of the north edge
pin_on_wrong_edge() {
    perl -0pe '($w, $h) = /DIEAREA \( 0 0 \) \( (\d+) (\d+) \)/;
        s/(- in_valid .*?PLACED \( )\d+ \d+/$1 . int($w \/ 2) . " " . $h/se'
}

# the first scan input pin cut from its net
broken_chain() {
    perl -0pe 's/ \( \S+ SI \)//'
}

# a scan flop dropped onto a 256x64 bank
cell_in_halo() {
    perl -0pe '($x, $y) = /fakeram_256x64 \+ FIXED \( (\d+) (\d+) \)/;
        s/(SDFHx1_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+/$1 . ($x + 540) . " " . ($y + 540)/e'
}

# the die a tenth wider
wide_die() {
    perl -pe 's/^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)/"DIEAREA ( 0 0 ) ( " . int($1 * 1.1) . " $2 )"/e'
}

status=0
while IFS='|' read -r name expected; do
    $name < "$placed" > "$out/$name.def"
    if cmp -s "$placed" "$out/$name.def"; then
        echo "$name: the edit changed nothing"
        status=1
        continue
    fi
    PLACED_DEF=$out/$name.def FLOORPLAN_DEF=$floorplan PLAN=$plan \
        openroad -no_init -exit flow/check_floorplan.tcl > "$out/$name.log" 2>&1
    result=$?
    line=$(grep -m1 -E "^FAIL .*$expected" "$out/$name.log")
    if [ $result -ne 0 ] && [ -n "$line" ]; then
        echo "$name: failed as expected (${line:6:90})"
    else
        echo "$name: the check did not fail on '$expected' (exit $result)"
        status=1
    fi
done <<'EOF'
rotated_macro|orientation R90
pin_on_wrong_edge|in_valid on the north edge
broken_chain|chain . breaks
cell_in_halo|cells inside the macro halos
wide_die|aspect
EOF
exit $status
