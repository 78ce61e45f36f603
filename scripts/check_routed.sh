#!/usr/bin/env bash
# Router DRC count and two-corner slack of a routed level: check_routed.sh BUILD [TIMING [ROUTE_LOG]]
set -euo pipefail
build=$1
timing=${2:-$build/reports/final_timing.txt}
top=$(basename "$build")
route_log=${3:-$build/flow/logs/asap7/$top/base/5_2_route.log}
failed=0

violations=$(sed -n 's/.*Number of violations = \([0-9]*\)\..*/\1/p' "$route_log" | tail -n 1)
if [ -z "$violations" ]; then
  echo "FAIL no violation count in $route_log"
  failed=1
elif [ "$violations" -ne 0 ]; then
  echo "FAIL $violations router DRC violations"
  failed=1
else
  echo "PASS router DRC violations 0"
fi

for corner in slow fast; do
  line=$(grep "^$corner setup wns" "$timing" || true)
  if [ -z "$line" ]; then
    echo "FAIL no $corner slack line in $timing"
    failed=1
    continue
  fi
  read -r setup hold <<< "$(echo "$line" | awk '$3 == "wns" && $9 == "wns" { print $4, $10 }')"
  if ! [[ "$setup" =~ ^-?[0-9.]+$ && "$hold" =~ ^-?[0-9.]+$ ]]; then
    echo "FAIL unreadable slack line: $line"
    failed=1
  elif awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
    echo "PASS $corner setup $setup ps, hold $hold ps"
  else
    echo "FAIL $corner setup $setup ps, hold $hold ps"
    failed=1
  fi
done
exit $failed
