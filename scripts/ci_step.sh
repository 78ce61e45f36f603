#!/usr/bin/env bash
# One step of CI: run it, keep its log, record the outcome.
# A failing step whose name stands in signoff/pending stays open and does not fail CI.
set -uo pipefail
name=$1
shift
steps=${STEP_DIR:-build/ci}
mkdir -p "$steps"
log=$steps/$name.log
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 0 ]; then
  outcome=pass
elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
  outcome=open
else
  outcome=fail
fi
echo "$name $outcome $seconds" >> "$steps/outcomes"
echo "$outcome $name ($seconds s, log $log)"
if [ "$outcome" != pass ]; then
  tail -n 25 "$log"
fi
exit 0
