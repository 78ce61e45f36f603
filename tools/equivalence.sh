#!/usr/bin/env bash
# Equivalence of a level's last netlist with its RTL: equivalence.sh [--fault] OUT_DIR TOP LEVEL_BUILD
# RTL_FILES, DEFINES, LIBERTY_FILES, BLACKBOXES, PNR_RUN, THREADS and BUDGET_S come from tools/equivalence.mk.
# With --fault one gate of the netlist copy changes its function, and only a reported difference passes.
set -euo pipefail

fault=0
name=equivalence
if [ "${1:-}" = --fault ]; then
  fault=1
  name=equivalence_fault
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: $0 [--fault] OUT_DIR TOP LEVEL_BUILD" >&2
  exit 2
fi
top=$2
build=$3
: "${RTL_FILES:?}" "${LIBERTY_FILES:?}" "${PNR_RUN:?}" "${THREADS:?}" "${BUDGET_S:?}"

fail() {
  echo "FAIL $name $top: $*"
  exit 1
}

# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# resolved folder and reads copies one folder below.
out=$(realpath -m "$1")
rm -rf "$out"
mkdir -p "$out/in"

# Latest database of the level
# Later stages count only while each is at least as new as the one before, so a database left
# from an earlier placement is never taken.
database=$build/placed.odb
[ -f "$database" ] || fail "missing database $database"
for stage in cts routed final; do
  if [ -f "$build/$stage.odb" ] && ! [ "$build/$stage.odb" -ot "$database" ]; then
    database=$build/$stage.odb
  else
    break
  fi
done
stages=$build/synth/stages
[ -f "$stages/hints.lec" ] || fail "missing synthesis stages in $stages"
echo "database $database ($(date -r "$database" '+%F %T'))"
echo "stages $stages ($(date -r "$stages/hints.lec" '+%F %T'))"

# Reference from the RTL, without the scan outputs that layout stitches
reference=(gatesyn ref --top "$top" --remove-port scan_out --threads "$THREADS"
  --findings "$out/in/reference.findings" -o "$out/in/reference.v")
for library in $LIBERTY_FILES; do
  reference+=(--lib "$library")
done
for box in ${BLACKBOXES:-}; do
  reference+=(--blackbox "$box")
done
for define in ${DEFINES:-}; do
  reference+=(-D "$define")
done
"${reference[@]}" $RTL_FILES > "$out/reference.log" 2>&1 || { tail -5 "$out/reference.log"; fail "no reference"; }
grep -vE '^(wire|memory|module|file|box) ' "$out/in/reference.findings" || true

# Netlist of the database, without physical-only cells and the scan outputs
DATABASE=$database NETLIST=$out/netlist_layout.v $PNR_RUN flow/common/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "no netlist from $database"; }
edits=(--top "$top" --drop-output scan_out)
if [ "$fault" = 1 ]; then
  edits+=(--swap AND2x2 OR2x2)
fi
python3 scripts/netlist_edit.py "${edits[@]}" "$out/netlist_layout.v" "$out/in/netlist.v" || fail "netlist edit"
cp -r "$stages" "$out/in/stages"

# Job
# The reset is named and held low for four edges, one more than the top's two reset register
# stages need. Without it a search for a difference starts from any power-up state and ran out of
# its budget on an altered gate at the top.
libraries=$(for library in $LIBERTY_FILES; do printf "'%s', " "$(realpath "$library")"; done)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Check
# The outer limit only catches a checker that overruns its own budget.
set +e
(cd "$out" && timeout $((BUDGET_S + 120)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
grep -E 'Verdict|\[error\]' "$out/run.log" | cut -c1-400 | tail -5 || true
result=$(python3 - "$out/report.json" <<'EOF' 2>/dev/null || echo "0 no report"
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
points = report["designs"][1]["compare_points"]
counted = report["counted"]
resources = report["resources"]
print(f"{comparison['differences_found']} "
      f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared, "
      f"{points['open']} open, {points['broken']} broken, {comparison['differences_found']} differences, "
      f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} box pins, "
      f"{counted['stores'][1]} stores, {resources['wall_s']:.1f} s, {resources['peak_rss_mb']} MB")
EOF
)
read -r differences summary <<< "$result"
echo "eqcheck exit $status: $summary"

if [ "$fault" = 0 ]; then
  [ "$status" -eq 0 ] || fail "$(basename "$database") is not proved equal to the RTL (exit $status, log in $out/run.log)"
  echo "PASS $name $top: $(basename "$database") equal to the RTL"
else
  [ "$status" -eq 1 ] && [ "$differences" -gt 0 ] \
    || fail "no difference reported for the altered netlist (exit $status, log in $out/run.log)"
  echo "PASS $name $top: the altered netlist differs from the RTL"
fi
