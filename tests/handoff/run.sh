#!/usr/bin/env bash
# Hand-off scripts on good and bad inputs, and the model comparison on a model with one arc moved
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
KLAYOUT_PYTHON=${PYTHON_EXE:-python3}
VIEWS=${HANDOFF_VIEWS:-build/prp_corr/views}
work=$HANDOFF_DIR/test
top=$HANDOFF_DIR/prp
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0

# Runs one case, then compares the exit status and the expected line of its log
check_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local ok=0
  if [[ $expected == pass && $status -eq 0 ]] && grep -Eq "$pattern" "$log"; then
    ok=1
  elif [[ $expected == fail && $status -ne 0 ]] && grep -Eq "$pattern" "$log"; then
    ok=1
  fi
  if [[ $ok -eq 1 ]]; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

# The built hand-off is the input of the model and abstract cases
for file in $top/prp.v $top/prp.lef $top/records/prp_database_pins.txt $top/prp_func_slow_1p08V_125C.lib; do
  if [[ ! -s $file ]]; then
    echo "FAIL missing $file (run make handoff HANDOFF_DIR=$HANDOFF_DIR first)"
    exit 1
  fi
done

# Layout
$KLAYOUT_PYTHON tests/handoff/gds_cases.py "$work/gds" > "$work/gds_cases.log" 2>&1 \
  || { echo "FAIL test layouts, see $work/gds_cases.log"; exit 1; }
check_case gds-good pass "already holds all 2 cells" \
  $KLAYOUT_PYTHON scripts/handoff_gds.py "$work/gds/good.gds" "$work/gds/out_good.gds" --top block
check_case gds-empty-child fail "macro is placed in block but empty" \
  $KLAYOUT_PYTHON scripts/handoff_gds.py "$work/gds/empty_child.gds" "$work/gds/out_empty.gds" --top block
check_case gds-missing-child fail "macro is placed in block but missing" \
  $KLAYOUT_PYTHON scripts/handoff_gds.py "$work/gds/missing_child.gds" "$work/gds/out_missing.gds" --top block
check_case gds-merge pass "merged, all 2 cells under block present" \
  $KLAYOUT_PYTHON scripts/handoff_gds.py "$work/gds/missing_child.gds" "$work/gds/out_merged.gds" --top block \
  --merge "$work/gds/macro.gds"

# Abstract against the database: as built, without one pin, with another
# size, with a smaller obstruction and without one
obstruct="--obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 --whole-outline"
check_case lef-good pass "passed" \
  python3 scripts/handoff_lef.py $top/prp.lef $top/records/prp_database_pins.txt "$work/pins.txt" $obstruct
sed '/^  PIN host_in_valid$/,/^  END host_in_valid$/d' $top/prp.lef > "$work/no_pin.lef"
check_case lef-missing-pin fail "pin host_in_valid missing from the abstract" \
  python3 scripts/handoff_lef.py "$work/no_pin.lef" $top/records/prp_database_pins.txt "$work/pins.txt" $obstruct
sed -E 's/^(\s*SIZE) [0-9.]+ BY/\1 3000 BY/' $top/prp.lef > "$work/size.lef"
check_case lef-size fail "SIZE 3000.0 BY" \
  python3 scripts/handoff_lef.py "$work/size.lef" $top/records/prp_database_pins.txt "$work/pins.txt" $obstruct
sed '/^    LAYER Metal3 ;$/{n;s/RECT  0 0 /RECT  0 100 /}' $top/prp.lef > "$work/small_obstruction.lef"
check_case lef-small-obstruction fail "obstruction on Metal3 does not cover the outline" \
  python3 scripts/handoff_lef.py "$work/small_obstruction.lef" $top/records/prp_database_pins.txt "$work/pins.txt" \
  $obstruct
sed '/^    LAYER TopMetal2 ;$/,+1d' $top/prp.lef > "$work/no_obstruction.lef"
check_case lef-no-obstruction fail "no obstruction on TopMetal2" \
  python3 scripts/handoff_lef.py "$work/no_obstruction.lef" $top/records/prp_database_pins.txt "$work/pins.txt" \
  $obstruct

# Model constraints: a driver that is not on all inputs is refused
sed 's/\[all_inputs\]/[get_ports clk_core]/' constraints/prp_func.sdc > "$work/driver.sdc"
check_case sdc-driver fail "set_driving_cell not on \[all_inputs\]" \
  python3 scripts/handoff_sdc.py "$work/driver.sdc" "$work/driver_model.sdc"

# Manifest: a file without a record
mkdir -p "$work/level/records" "$work/level/sdc"
echo "module block; endmodule" > "$work/level/block.v"
check_case manifest-unrecorded fail "no record or no file: block.v" \
  python3 scripts/handoff_manifest.py write "$work/level" "$work/level/manifest.json" --level block

# Timing model of the partition from a SPEF that lacks one loaded net
corr=build/prp_corr/results/ihp-sg13g2/prp_corr/base
spef=build/signoff/prp_corr/parasitics/slow_1p08V_125C.spef
python3 - "$spef" "$work/one_net_less.spef" > "$work/spef_case.log" 2>&1 <<'PYTHON' \
  || { echo "FAIL cutting the SPEF, see $work/spef_case.log"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
for match in re.finditer(r"\*D_NET .*?\*END\n", text, re.S):
    connections = re.search(r"\*CONN\n(.*?)\n\*(?:CAP|RES|END)", match.group(0), re.S)
    if connections and connections.group(1).count("*I ") >= 3:
        open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])
        print("removed", match.group(0).splitlines()[0])
        break
else:
    sys.exit("no loaded net found")
PYTHON
model_case() {
  env HANDOFF_CORNER=slow HANDOFF_DB=$corr/6_final.odb HANDOFF_SPEF="$1" \
    HANDOFF_SDC=constraints/prp_corr_views.sdc HANDOFF_PARTITION_VIEWS="$VIEWS" HANDOFF_LIB="$work/model.lib" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_model.tcl
}
check_case model-unannotated-net fail "FAIL no parasitics on loaded net" model_case "$work/one_net_less.spef"
check_case model-missing-spef fail "FAIL missing $work/none.spef" model_case "$work/none.spef"

# The top's model at the slow corner, as built and with the setup arc of
# host_in_data[7] (the worst host_in_ input) 0.1 ns later
python3 tests/handoff/change_arc.py $top/prp_func_slow_1p08V_125C.lib "$work/prp_changed.lib" \
  --pin "host_in_data[7]" --type setup_rising --add-ns 0.1 > "$work/change_arc.log" 2>&1 \
  || { echo "FAIL changing the arc, see $work/change_arc.log"; exit 1; }
check_case compare-model pass "^handoff_compare: passed" \
  scripts/handoff_compare $top func slow $VIEWS 0.020 "$work/compare.txt"
check_case compare-changed-arc fail "^host_in_\*\s+input\s+setup\s+\S+\s+\S+\s+\S+\s+-0\.1[0-9]*\s+FAIL" \
  env COMPARE_MODEL="$work/prp_changed.lib" scripts/handoff_compare $top func slow $VIEWS 0.020 "$work/compare_changed.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
