#!/usr/bin/env bash
# The reset check must fail on a copy of the RTL whose output queues keep their count through reset
set -euo pipefail
out=$1
source_root=${2:-.}
copy=$out/design

rm -rf "$copy"
mkdir -p "$copy"
cp -r "$source_root/rtl" "$source_root/designs" "$source_root/tests" "$copy"
sed -i -E "/^\s*count <= '0;\s*$/d" "$copy/rtl/spine_output_queue.sv"
if cmp -s "$source_root/rtl/spine_output_queue.sv" "$copy/rtl/spine_output_queue.sv"; then
  echo "FAIL reset_xcheck_fault: no count reset found to remove in spine_output_queue.sv"
  exit 1
fi

set +e
scripts/reset_xcheck.sh "$out" "$copy" > "$out/fault.log" 2>&1
status=$?
set -e
if [ "$status" -ne 0 ] && grep -qE '^FAIL at .*(res_valid|stat_valid) is' "$out/fault.log"; then
  echo "PASS reset_xcheck_fault: the check fails on an output queue count left out of reset"
  grep -m 2 '^FAIL at' "$out/fault.log"
else
  echo "FAIL reset_xcheck_fault: the check did not fail on the faulty copy (exit $status)"
  cat "$out/fault.log"
  exit 1
fi
