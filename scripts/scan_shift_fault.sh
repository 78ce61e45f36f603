#!/usr/bin/env bash
# The scan shift check must fail on a netlist in which two flops of the level trade chains
set -euo pipefail
out=$1

set +e
output=$(SCAN_SHIFT_FAULT=1 scripts/scan_shift.sh "$@" 2>&1)
status=$?
set -e
echo "$output" > "$out/fault.log"
if [ "$status" -ne 0 ] && grep -qE '^FAIL chain (0|1):' "$out/scan_shift.log"; then
  echo "PASS scan_shift_fault: the simulation fails on two flops that trade chains"
  grep -E "^swapped|^FAIL chain" "$out/fault.log" | head -3
else
  echo "FAIL scan_shift_fault: the check did not fail on the faulty netlist (exit $status)"
  echo "$output" | tail -20
  exit 1
fi
