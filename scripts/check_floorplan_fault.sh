#!/usr/bin/env bash
# The floorplan check must fail on a placed DEF with one macro turned the wrong way
set -euo pipefail
good_def=$1
bad_def=$2
shift 2

# At the top a bank is turned, in a bank an SRAM
if grep -q ' mpls_bank + FIXED' "$good_def"; then
  macro='mpls_bank'
else
  macro='fakeram[^ ]*'
fi
sed -E "0,/ $macro \\+ FIXED \\( [0-9]+ [0-9]+ \\) FN/s//&_TURNED/" "$good_def" \
  | sed -E 's/\) FN_TURNED/) N/' > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
  echo "FAIL floorplan_fault: no mirrored macro found to turn in $good_def"
  exit 1
fi

set +e
DEF=$bad_def "$@" > "$bad_def.log" 2>&1
status=$?
set -e
if [ "$status" -ne 0 ] && grep -q "^FAIL macro_orientation" "$bad_def.log"; then
  echo "PASS floorplan_fault: the check fails on a turned macro"
else
  echo "FAIL floorplan_fault: the check did not fail on a turned macro (exit $status)"
  exit 1
fi
