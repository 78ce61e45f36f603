#!/usr/bin/env bash
# The lookup's bench at other bank counts: bank_count.sh OUT_DIR COUNT...
# SIMULATE names the simulator's bench runner. DESIGN_ROOT holds the designs/, rtl/ and tb/ folders
# to simulate, the checkout by default, and DESIGN the design description under it, the eight-bank
# top's by default. RUNS lists the runs, by default every run of the description's bench. The count
# reaches the design and the bench as the macro MPLS_NUM_BANKS, in place of the description's own.
set -euo pipefail
out=$1
shift
counts=("$@")
design_root=${DESIGN_ROOT:-.}
design=$design_root/${DESIGN:-designs/mpls_lookup.json}
: "${SIMULATE:?SIMULATE must name the simulator}"
if [ ${#counts[@]} -eq 0 ]; then
  echo "FAIL bank_count: no bank count given"
  exit 1
fi

mkdir -p "$out"
sources=$out/sources.f
if [ ! -f "$design" ]; then
  echo "FAIL bank_count: missing design description $design"
  exit 1
fi

# Sources: the design's own list, the macro and clock-gate models, the bench's list
python3 -c '
import json, sys
root = sys.argv[1]
for path in json.load(open(sys.argv[2]))["files"]:
    print(root + "/" + path)
' "$design_root" "$design" > "$sources"
ls tb/models/*.v >> "$sources"
python3 -c '
import json, sys
root = sys.argv[1]
for path in json.load(open(sys.argv[2]))["bench"]["files"]:
    print(root + "/" + path)
' "$design_root" "$design" >> "$sources"
while read -r source; do
  if [ ! -f "$source" ]; then
    echo "FAIL bank_count: missing source $source"
    exit 1
  fi
done < "$sources"

# Macros of the description other than the bank count
defines=$(python3 -c '
import json, sys
defines = json.load(open(sys.argv[1])).get("defines") or []
print(" ".join("-D" + define for define in defines if define.split("=")[0] != "MPLS_NUM_BANKS"))
' "$design")

# Runs: the bench's plusargs, one run a line
if [ -n "${RUNS:-}" ]; then
  printf '+test=%s\n' $RUNS > "$out/runs"
else
  python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' "$design" > "$out/runs"
fi
if [ ! -s "$out/runs" ]; then
  echo "FAIL bank_count: no run to simulate"
  exit 1
fi

# Every run at every count
# A run passes only if its first line names the count, so a macro that did not reach the bench
# fails, and its last line is BENCH PASS.
failed=0
for count in "${counts[@]}"; do
  mkdir -p "$out/$count"
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+test=//; s/[ +=]/_/g')
    log=$out/$count/$name.log
    set +e
    timeout 300 $SIMULATE mpls_lookup_tb "$sources" $defines -DMPLS_NUM_BANKS="$count" $plusargs \
      < /dev/null > "$log" 2>&1
    status=$?
    set -e
    if [ "$status" -ne 0 ]; then
      reason="the simulation ended with status $status"
    elif ! grep -m 1 '^test ' "$log" | grep -q ", $count banks\$"; then
      reason="the bench does not report $count banks"
    elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
      reason="the run did not end with BENCH PASS"
    else
      reason=
    fi
    if [ -z "$reason" ]; then
      echo "PASS $count banks, $name"
    else
      echo "FAIL $count banks, $name: $reason (log in $log)"
      grep -m 5 '^ERROR' "$log" || tail -n 5 "$log"
      failed=$((failed + 1))
    fi
    grep -E '^(workload:|missing banks:)' "$log" || true
  done < "$out/runs"
done

if [ "$failed" -eq 0 ]; then
  echo "PASS bank_count: every run listed in $out/runs at ${counts[*]} banks"
else
  echo "FAIL bank_count: $failed runs failed"
  exit 1
fi
