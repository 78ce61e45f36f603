#!/usr/bin/env bash
# Scan shift simulation of a level: scan_shift.sh OUT_DIR TOP DATABASE [BANK_DATABASE]
# PNR_RUN runs a layout script, SIMULATE the simulator's bench runner, PLATFORM_DIR is the kit's
# platform. With SCAN_SHIFT_FAULT=1 two flops of the level trade chains before the run.
set -euo pipefail
out=$1
top=$2
shift 2
: "${PNR_RUN:?PNR_RUN must run a layout script}"
: "${SIMULATE:?SIMULATE must name the simulator}"
: "${PLATFORM_DIR:?PLATFORM_DIR must name the platform}"

rm -rf "$out"
mkdir -p "$out"

# Netlists, the level first
netlists=()
for database in "$@"; do
  if [ ! -f "$database" ]; then
    echo "FAIL scan_shift: missing database $database"
    exit 1
  fi
  netlist=$out/$(basename "$(dirname "$database")").v
  echo "$database: $(date -r "$database" '+%F %T')"
  DATABASE=$database NETLIST=$netlist $PNR_RUN scripts/scan_shift_netlist.tcl > "$netlist.log" 2>&1 \
    || { echo "FAIL scan_shift: no netlist from $database"; tail -5 "$netlist.log"; exit 1; }
  netlists+=("$netlist")
done
if [ "${SCAN_SHIFT_FAULT:-0}" = 1 ]; then
  python3 scripts/scan_shift.py fault --top "$top" --out "$out/fault.v" "${netlists[0]}"
  netlists[0]=$out/fault.v
fi

# Cell models and chains
python3 scripts/scan_shift.py cells --kit "$PLATFORM_DIR/verilog/stdcell" --skip tb/models/*.v \
  --out "$out/cells.v"
set +e
python3 scripts/scan_shift.py chains --top "$top" --limit 800 --out "$out" "${netlists[@]}" | tee "$out/chains.txt"
traced=${PIPESTATUS[0]}
set -e

# Shift
{
  echo "$out/cells.v"
  ls tb/models/*.v
  printf '%s\n' "${netlists[@]}"
  echo "$out/scan_chains_pkg.sv"
  echo "$out/scan_shift_dut.sv"
  echo tests/scan_shift_tb.sv
} > "$out/sources.f"
set +e
timeout 300 $SIMULATE --netlist scan_shift_tb "$out/sources.f" > "$out/scan_shift.log" 2>&1
simulated=$?
set -e
grep -E '^(FAIL|chain|[0-9]+ of)' "$out/scan_shift.log" | head -20 || true

if [ "$traced" -eq 0 ] && [ "$simulated" -eq 0 ] && [ "$(tail -n 1 "$out/scan_shift.log")" = "SCAN SHIFT PASS" ]; then
  echo "PASS scan_shift $top: $(grep -c '^PASS chain' "$out/scan_shift.log") chains shift with their length and polarity"
else
  echo "FAIL scan_shift $top: chain trace status $traced, simulation status $simulated (log in $out/scan_shift.log)"
  tail -n 3 "$out/scan_shift.log"
  exit 1
fi
