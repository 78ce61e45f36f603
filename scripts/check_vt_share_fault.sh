#!/usr/bin/env bash
# The SLVT check must fail on a final DEF whose LVT cells were all turned SLVT
set -euo pipefail
good_def=$1
bad_def=$2
shift 2

sed -E '/^COMPONENTS /,/^END COMPONENTS/s/^( +- [^ ]+ [A-Za-z0-9_]+_ASAP7_75t_)L /\1SL /' "$good_def" > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
  echo "FAIL slvt_share_fault: no LVT cell found to turn in $good_def"
  exit 1
fi

set +e
DEF=$bad_def "$@" > "$bad_def.log" 2>&1
status=$?
set -e
if [ "$status" -ne 0 ] && grep -q "^FAIL slvt_share: .*% SLVT" "$bad_def.log"; then
  echo "PASS slvt_share_fault: the check fails on the DEF with every LVT cell turned SLVT"
  grep "^FAIL slvt_share" "$bad_def.log"
else
  echo "FAIL slvt_share_fault: the check did not fail on the turned DEF (exit $status)"
  tail -5 "$bad_def.log"
  exit 1
fi
