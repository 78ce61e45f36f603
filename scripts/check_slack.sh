#!/usr/bin/env bash
# Placed setup slack from a timing report against a floor in ps
set -euo pipefail
report=$1
floor=$2
wns=$(awk '$1 == "wns" { print $2 }' "$report")
if [ -z "$wns" ]; then
  echo "FAIL no wns line in $report"
  exit 1
fi
if awk -v wns="$wns" -v floor="$floor" 'BEGIN { exit !(wns >= floor) }'; then
  echo "PASS placed WNS $wns ps (floor $floor ps) in $report"
else
  echo "FAIL placed WNS $wns ps below the floor of $floor ps in $report"
  exit 1
fi
