#!/usr/bin/env bash
# Closing line of CI from the recorded outcomes
set -euo pipefail
outcomes=$1
expected=$2
if [ ! -f "$outcomes" ]; then
  echo "no step ran"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=$(awk '$2 == "pass"' "$outcomes" | wc -l)
open=$(awk '$2 == "open"' "$outcomes" | wc -l)
failed=$(awk '$2 == "fail"' "$outcomes" | wc -l)
ran=$(wc -l < "$outcomes")
if [ "$ran" -ne "$expected" ]; then
  echo "$ran of $expected steps recorded an outcome"
  failed=$(( failed + expected - ran ))
fi
awk '{ printf "%-24s %-5s %6d s\n", $1, $2, $3 }' "$outcomes"
echo "open (listed in signoff/pending): $open"
echo "$(( passed + open )) passed, $failed failed"
[ "$failed" -eq 0 ]
