#!/usr/bin/env bash
# The bank count check must fail on two faulty copies of the RTL at four banks: one that replies OK
# to a command for a missing bank, and one that takes a header only while fewer than two are in flight.
set -euo pipefail
out=$1
source_root=${2:-.}

# Copy of the RTL with one edit: fault_copy NAME FILE EXPRESSION
fault_copy() {
  local copy=$out/$1/design
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_root/rtl" "$source_root/designs" "$source_root/tb" "$copy"
  sed -i -E "$3" "$copy/rtl/$2"
  if cmp -s "$source_root/rtl/$2" "$copy/rtl/$2"; then
    echo "FAIL bank_count_fault: the edit of $1 found nothing to change in $2"
    exit 1
  fi
}

# The faulty copy must fail with the expected mismatch: expect_failure NAME RUN PATTERN
expect_failure() {
  local status
  set +e
  DESIGN_ROOT=$out/$1/design RUNS=$2 scripts/bank_count.sh "$out/$1" 4 > "$out/$1/check.log" 2>&1
  status=$?
  set -e
  if [ "$status" -ne 0 ] && grep -qE "$3" "$out/$1/4/$2.log"; then
    echo "PASS bank_count_fault: $1 fails the $2 run at four banks"
    grep -m 2 -E "$3" "$out/$1/4/$2.log"
  else
    echo "FAIL bank_count_fault: $1 did not fail the $2 run as expected (exit $status)"
    cat "$out/$1/check.log"
    exit 1
  fi
}

fault_copy missing_bank_ok spine_command.sv 's/status = STATUS_NO_BANK;/status = STATUS_OK;/'
expect_failure missing_bank_ok config 'expected reply .* status=1 opcode=(3|4|5|8)$'

fault_copy two_in_flight spine_admission.sv 's/\(pending_held < PENDING_W.\(ISSUE_DEPTH\)\)/(pending_held < PENDING_W'"'"'(2))/'
expect_failure two_in_flight workload 'random four-label stacks at [0-9.]+ cycles a packet with 4 banks'
