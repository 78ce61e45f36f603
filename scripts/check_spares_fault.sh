#!/usr/bin/env bash
# The spare cell check must fail on a layout with one cluster removed
set -euo pipefail
good_def=$1
bad_def=$2
shift 2

set +e
DEF=$good_def "$@" > "$bad_def.good.log" 2>&1
good_status=$?
set -e
cluster=$(sed -n 's/^INFO single loss: without c\([0-9]*\) .*/\1/p' "$bad_def.good.log")
good_max=$(sed -n 's/^\(PASS\|FAIL\) distance: .* max \([0-9.]*\) um .*/\2/p' "$bad_def.good.log")
if [ -z "$cluster" ] || [ -z "$good_max" ]; then
  echo "FAIL spares_fault: no distance figures from the check on $good_def (exit $good_status)"
  tail -5 "$bad_def.good.log"
  exit 1
fi

# Cluster out of the components and its tie net out of the nets, counts corrected
awk -v prefix="spare_c${cluster}_" '
  /^COMPONENTS [0-9]+ ;/ || /^NETS [0-9]+ ;/ {
    section = $1; header = ++lines; kept = 0; statement = ""; next
  }
  section != "" && $0 ~ "^END " section {
    line[header] = section " " kept " ;"
    line[++lines] = $0
    section = ""
    next
  }
  section != "" {
    statement = statement $0 "\n"
    if ($0 !~ / ;$/) next
    drop = 0
    if (section == "COMPONENTS" && statement ~ "^ *- " prefix) drop = 1
    if (section == "NETS" && (statement ~ "^ *- " prefix || index(statement, "( " prefix) > 0)) drop = 1
    if (!drop) {
      kept++
      line[++lines] = substr(statement, 1, length(statement) - 1)
    } else {
      removed++
    }
    statement = ""
    next
  }
  { line[++lines] = $0 }
  END {
    for (i = 1; i <= lines; i++) print line[i]
    print removed > "/dev/stderr"
  }
' "$good_def" > "$bad_def" 2> "$bad_def.removed"
removed=$(cat "$bad_def.removed")
if [ "${removed:-0}" -lt 2 ]; then
  echo "FAIL spares_fault: cluster c$cluster not found in $good_def"
  exit 1
fi

set +e
DEF=$bad_def "$@" > "$bad_def.log" 2>&1
status=$?
set -e
bad_max=$(sed -n 's/^FAIL distance: .* max \([0-9.]*\) um .*/\1/p' "$bad_def.log")
echo "spares_fault: c$cluster removed ($removed components and nets), worst distance $good_max um before, ${bad_max:-none} after"
grep -E '^(PASS|FAIL) (count|distance)|^SPARES' "$bad_def.log" || true
if [ "$status" -ne 0 ] && [ -n "$bad_max" ] && awk -v a="$bad_max" -v b="$good_max" 'BEGIN { exit !(a > b) }'; then
  echo "PASS spares_fault: the check fails on the distance rule without cluster c$cluster"
else
  echo "FAIL spares_fault: the check did not fail on the distance rule without cluster c$cluster (exit $status)"
  exit 1
fi
