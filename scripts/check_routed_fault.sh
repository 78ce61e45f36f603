#!/usr/bin/env bash
# The routed-level check must fail on a copy with router violations and negative slack
set -euo pipefail
build=$1
scratch=$2
top=$(basename "$build")
rm -rf "$scratch"
mkdir -p "$scratch/$top/reports" "$scratch/$top/flow/logs/asap7/$top/base"
sed -E 's/^(slow setup wns )[0-9.]+/\1-1.5/; s/^(fast .* hold wns )[0-9.]+/\1-0.4/' \
  "$build/reports/final_timing.txt" > "$scratch/$top/reports/final_timing.txt"
echo "[INFO DRT-0199]   Number of violations = 3." > "$scratch/$top/flow/logs/asap7/$top/base/5_2_route.log"

if scripts/check_routed.sh "$scratch/$top" > "$scratch/check.log" 2>&1; then
  echo "FAIL routed_fault: the check passed a level with violations and negative slack"
  exit 1
fi
if [ "$(grep -c '^FAIL' "$scratch/check.log")" -eq 3 ]; then
  echo "PASS routed_fault: violations, slow setup and fast hold each fail"
else
  cat "$scratch/check.log"
  echo "FAIL routed_fault: expected three failures"
  exit 1
fi
