#!/usr/bin/env bash
# The final DEF against the checksum that a run record gives: tests/release/def_checksum.sh DEF RECORD

set -euo pipefail

def=$1
record=$2
for input in "$def" "$record"; do
  if [[ ! -f "$input" ]]; then
    echo "release-def: $input is missing" >&2
    exit 1
  fi
done

expected=$(awk '$1 == "sha256" { print $2 }' "$record")
if [[ ! "$expected" =~ ^[0-9a-f]{64}$ ]]; then
  echo "release-def: no sha256 line in $record" >&2
  exit 1
fi
actual=$(sha256sum "$def" | cut -d ' ' -f 1)
if [[ "$actual" != "$expected" ]]; then
  echo "release-def: $def has sha256 $actual, the record gives $expected"
  echo "RELEASE DEF FAIL"
  exit 1
fi
echo "release-def: $def has sha256 $actual, as recorded"
echo "RELEASE DEF PASS"
