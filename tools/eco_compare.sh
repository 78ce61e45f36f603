#!/usr/bin/env bash
# Comparison of two flat netlists of the top, registers paired by name and scan_en held at 0:
# eco_compare.sh difference|prove OUT_DIR GOLDEN.v CANDIDATE.v
# "difference" writes OUT_DIR/difference.json, the registers and other points that differ, and
# passes when the checker found differences and left nothing undecided. "prove" passes only on
# equivalence. LIBERTY_FILES, RTL_FILES (whose reference gives the bank's black box) and THREADS
# come from the make include.
set -euo pipefail
mode=$1
golden=$3
candidate=$4
: "${LIBERTY_FILES:?}" "${RTL_FILES:?}" "${THREADS:?}"

fail() {
  echo "FAIL eco_compare $mode: $*"
  exit 1
}

# The checker refuses paths through a link and inputs in its working folder.
out=$(realpath -m "$2")
rm -rf "$out"
mkdir -p "$out/in"
for netlist in golden candidate; do
  source=${!netlist}
  [ -f "$source" ] || fail "missing netlist $source"
  python3 "$(dirname "$0")/../scripts/netlist_edit.py" --top mpls_lookup --drop-output scan_out "$source" "$out/in/$netlist.v" \
    || fail "netlist edit of $source"
done
reference=(gatesyn ref --top mpls_lookup --remove-port scan_out --blackbox mpls_bank --threads "$THREADS"
  -o "$out/reference.v")
for library in $LIBERTY_FILES; do
  reference+=(--lib "$library")
done
"${reference[@]}" $RTL_FILES > "$out/reference.log" 2>&1 || { tail -5 "$out/reference.log"; fail "no reference"; }
cp "$out/reference.v.boxes" "$out/in/boxes.v"

# The difference pairs registers by name, so that each changed register is named. The proof
# compares as the RTL check does: in paired mode the checker stopped on a scan flop's output
# with a reader that the golden netlist lacks (the next flop's scan input), although scan_en is
# held at 0.
if [ "$mode" = prove ]; then
  comparison=$'mode: replace\ngolden_x: free\ncoarse_cells: true\nreset: {rst_n: 0}\nreset_cycles: 4'
else
  comparison='registers: paired'
fi
libraries=$(for library in $LIBERTY_FILES; do printf "'%s', " "$(realpath "$library")"; done)
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/boxes.v']
  - ['in/candidate.v', 'in/boxes.v']
verilog_design1_top: 'mpls_lookup'
verilog_design2_top: 'mpls_lookup'
liberty_files: [${libraries%, }]
$comparison
clock: ['clk']
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
max_reported_differences: 100000
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

set +e
(cd "$out" && timeout 1020 eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
grep -E 'Verdict|diagnosis|\[error\]' "$out/run.log" | cut -c1-300 | tail -8 || true

# Points that differ, as register names and other points
python3 - "$out/report.json" "$out/difference.json" <<'EOF' || fail "no readable report in $out"
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("undecided", 0):
    sys.exit(f"{diagnosis['undecided']} points undecided")
registers, others = [], []
for failing in diagnosis.get("failing", []):
    point = failing["candidate"]
    if point.endswith(":data"):
        registers.append(point[: -len(":data")])
    else:
        others.append(point)
json.dump({"registers": sorted(registers), "other": sorted(others),
           "compared": report["comparison"]["compare_points_compared"]}, open(sys.argv[2], "w"), indent=1)
print(f"{len(registers)} registers and {len(others)} other points differ, "
      f"{report['comparison']['compare_points_compared']} points compared")
EOF

if [ "$mode" = prove ]; then
  [ "$status" -eq 0 ] || fail "the candidate is not proved equal to the golden netlist (exit $status, log in $out/run.log)"
  echo "PASS eco_compare prove: $(basename "$candidate") equal to $(basename "$golden")"
else
  [ "$status" -eq 1 ] || fail "no difference found, or no answer (exit $status, log in $out/run.log)"
  echo "PASS eco_compare difference: written to $out/difference.json"
fi
