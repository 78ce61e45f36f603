#!/usr/bin/env bash
# Four-state reset simulation of the lookup's RTL: reset_xcheck.sh OUT_DIR [DESIGN_ROOT]
# SIMULATE names the simulator's bench runner. DESIGN_ROOT holds the designs/, rtl/ and tests/ folders
# to simulate, the checkout by default.
set -euo pipefail
out=$1
design_root=${2:-.}
: "${SIMULATE:?SIMULATE must name the simulator}"

mkdir -p "$out"
sources=$out/sources.f
log=$out/reset_xcheck.log

# Sources: the design's own list, the macro and clock-gate models, the bench
python3 -c '
import json, sys
root = sys.argv[1]
for path in json.load(open(root + "/designs/mpls_lookup.json"))["files"]:
    print(root + "/" + path)
' "$design_root" > "$sources"
ls tb/models/*.v >> "$sources"
echo "$design_root/tests/reset_xcheck_tb.sv" >> "$sources"
while read -r source; do
  if [ ! -f "$source" ]; then
    echo "FAIL reset_xcheck: missing source $source"
    exit 1
  fi
done < "$sources"

set +e
timeout 300 $SIMULATE reset_xcheck_tb "$sources" > "$log" 2>&1
status=$?
set -e
grep -E '^(FAIL|hdr_ready high|[0-9]+ edges checked)' "$log" | head -24 || true
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "RESET XCHECK PASS" ]; then
  echo "PASS reset_xcheck"
else
  echo "FAIL reset_xcheck: the simulation ended with status $status (log in $log)"
  tail -n 5 "$log"
  exit 1
fi
