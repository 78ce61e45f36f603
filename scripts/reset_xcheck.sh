#!/usr/bin/env bash
# Four-state reset simulation of the lookup's RTL: reset_xcheck.sh OUT_DIR [DESIGN_ROOT]
# SIMULATE names the simulator's bench runner. DESIGN_ROOT holds the designs/, rtl/ and tests/ folders
# to simulate, the checkout by default. DESIGN names the design description under it, the eight-bank
# top's by default, whose files and macros are simulated.
set -euo pipefail
out=$1
design_root=${2:-.}
design=$design_root/${DESIGN:-designs/mpls_lookup.json}
: "${SIMULATE:?SIMULATE must name the simulator}"

mkdir -p "$out"
sources=$out/sources.f
log=$out/reset_xcheck.log
if [ ! -f "$design" ]; then
  echo "FAIL reset_xcheck: missing design description $design"
  exit 1
fi

# Sources: the design's own list, the macro and clock-gate models, the bench
python3 -c '
import json, sys
root = sys.argv[1]
for path in json.load(open(sys.argv[2]))["files"]:
    print(root + "/" + path)
' "$design_root" "$design" > "$sources"
ls tb/models/*.v >> "$sources"
echo "$design_root/tests/reset_xcheck_tb.sv" >> "$sources"
while read -r source; do
  if [ ! -f "$source" ]; then
    echo "FAIL reset_xcheck: missing source $source"
    exit 1
  fi
done < "$sources"

# Macros of the description, such as the bank count
defines=$(python3 -c '
import json, sys
print(" ".join("-D" + define for define in json.load(open(sys.argv[1])).get("defines") or []))
' "$design")

set +e
timeout 300 $SIMULATE reset_xcheck_tb "$sources" $defines > "$log" 2>&1
status=$?
set -e
echo "$(basename "$design")${defines:+ with $defines}"
grep -E '^(FAIL|[0-9]+ banks|hdr_ready high|[0-9]+ edges checked)' "$log" | head -24 || true
if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "RESET XCHECK PASS" ]; then
  echo "PASS reset_xcheck"
else
  echo "FAIL reset_xcheck: the simulation ended with status $status (log in $log)"
  tail -n 5 "$log"
  exit 1
fi
