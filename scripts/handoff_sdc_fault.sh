#!/usr/bin/env bash
# The check of the standalone hand-off constraints must fail on an SDC with
# one output budget 20 ps larger
set -euo pipefail
fault_dir=$1
good_dir=$2
set_name=$3
shift 3

rm -rf "$fault_dir"
mkdir -p "$fault_dir/sdc"
if [ ! -s "$good_dir/$set_name.sdc" ]; then
  echo "FAIL handoff_sdc_fault: missing $good_dir/$set_name.sdc"
  exit 1
fi
cp "$good_dir/$set_name.sdc" "$fault_dir/sdc/"
bad=$fault_dir/sdc/$set_name.sdc
awk '!done && /^set_output_delay -clock clk -max -?[0-9.]+ / { $5 = sprintf("%.3f", $5 + 20); done = 1 } { print }' \
  "$good_dir/$set_name.sdc" > "$bad"
if cmp -s "$good_dir/$set_name.sdc" "$bad"; then
  echo "FAIL handoff_sdc_fault: no output budget found to change in $good_dir/$set_name.sdc"
  exit 1
fi
diff "$good_dir/$set_name.sdc" "$bad" || true

set +e
"$@" > "$fault_dir/check.log" 2>&1
status=$?
set -e
cat "$fault_dir/check.log"
if [ "$status" -ne 0 ] && grep -q "^FAIL $set_name .* slack: project .* difference -20\.[0-9]* ps" "$fault_dir/check.log"; then
  echo "PASS handoff_sdc_fault: the check fails on an output budget 20 ps larger"
else
  echo "FAIL handoff_sdc_fault: the check did not fail on an output budget 20 ps larger (exit $status)"
  exit 1
fi
