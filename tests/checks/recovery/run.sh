#!/usr/bin/env bash
# The figures script on a copy of a routed build's reports, and on copies with one report broken
set -u
cd "$(dirname "$0")/../../.."
build=${RECOVERY_TEST_BUILD:-build}
work=${RECOVERY_TEST_DIR:-build/checks/recovery-test}
mkdir -p "$work"

passed=0
failed=0

# Runs one case, then compares the exit status and, for a failure, the
# expected line of the output
check_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local ok=0
  if [[ $expected == pass ]]; then
    [[ $status -eq 0 ]] && grep -Eq "$pattern" "$log" && ok=1
  elif [[ $status -ne 0 ]] && grep -Eq "$pattern" "$log"; then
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

# A copy of the reports, with each level's routed database linked, not copied
reports=(signoff/prp_corr/report.json signoff/prp/report.json hold-closure/prp_corr_func.log
  hold-closure/prp_corr_shift.log hold-closure/prp_func.log hold-closure/prp_shift.log)
for level in prp_corr prp; do
  reports+=(checks/$level/hold_buffers_6_final.log checks/$level/idle_power_6_final.log)
  for mode in func shift; do
    reports+=(checks/$level/clocks_6_final_${mode}_slow.log)
  done
done
good=$work/good
rm -rf "$good"
for file in "${reports[@]}"; do
  if [[ ! -f $build/$file ]]; then
    echo "FAIL missing $build/$file"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mkdir -p "$good/$(dirname "$file")"
  cp "$build/$file" "$good/$file"
done
for level in prp_corr prp; do
  results=$level/results/ihp-sg13g2/$level/base
  mkdir -p "$good/$results"
  ln -s "$(realpath "$build/$results/6_final.odb")" "$good/$results/6_final.odb"
done

# A fresh copy of the good one, to be broken by the command that follows
broken() {
  rm -rf "$work/$1"
  cp -a "$good" "$work/$1"
  echo "$work/$1"
}

figures() {
  python3 scripts/recovery_figures.py "$@"
}

check_case good pass '^Whole processor$' figures "$good"
check_case good_against_itself pass '^worst hold slack, fast, ns +[0-9.]+ +[0-9.]+ +\+0\.000 ' figures "$good" --before "$good"

# One value of the partition's clock table no longer a number
copy=$(broken altered_clock_row)
sed -i -E 's/^(clk_core +registers +[0-9]+ +[0-9.]+) +[0-9.]+/\1 n\/a/' "$copy/checks/prp_corr/clocks_6_final_func_slow.log"
check_case altered_clock_row fail '^FAIL build .*: checks/prp_corr/clocks_6_final_func_slow.log line 3 does not parse' figures "$copy"

copy=$(broken missing_hold_closure)
rm "$copy/hold-closure/prp_func.log"
check_case missing_hold_closure fail '^FAIL build .*/missing_hold_closure: missing hold-closure/prp_func.log$' figures "$copy"

copy=$(broken no_standard_cells)
sed -i '/^standard cells /d' "$copy/checks/prp/hold_buffers_6_final.log"
check_case no_standard_cells fail '^FAIL .*hold_buffers_6_final.log: the standard-cell line found 0 times' figures "$copy"

copy=$(broken no_cell_area)
python3 -c 'import json, sys
path = sys.argv[1]
report = json.load(open(path))
del report["figures"]["cell_area_um2"]
json.dump(report, open(path, "w"))' "$copy/signoff/prp_corr/report.json"
check_case no_cell_area fail '^FAIL .*figure cell_area_um2 not found' figures "$copy"

# A hold-buffer report of another database than the hold closure's
copy=$(broken stale_hold_buffers)
sed -i -E 's/^(hold buffers \(hold<N>\) +)[0-9]+/\1700/' "$copy/checks/prp_corr/hold_buffers_6_final.log"
check_case stale_hold_buffers fail '^FAIL .*hold cells .*of another database' figures "$copy"

copy=$(broken broken_before)
rm "$copy/checks/prp/idle_power_6_final.log"
check_case broken_before fail '^FAIL build .*/broken_before: missing checks/prp/idle_power_6_final.log$' figures "$good" --before "$copy"

# An earlier report standing for a build that is no longer at hand
figures "$good" > "$work/good_report.rst"
check_case good_against_report pass '^worst hold slack, fast, ns +[0-9.]+ +[0-9.]+ +\+0\.000 ' \
  figures "$good" --before-report "$work/good_report.rst" --before-column Value
# The last digit of the first value turned into a letter, the column kept in place
sed -E '0,/^(standard cells +[0-9,]+)[0-9]/s//\1x/' "$work/good_report.rst" > "$work/report_bad_value.rst"
check_case report_bad_value fail "^FAIL .*report_bad_value.rst line [0-9]+: '[0-9,]+x' is no number" \
  figures "$good" --before-report "$work/report_bad_value.rst" --before-column Value
sed '/^Whole processor$/d' "$work/good_report.rst" > "$work/report_no_table.rst"
check_case report_no_table fail "^FAIL .*report_no_table.rst: table 'Whole processor' found 0 times" \
  figures "$good" --before-report "$work/report_no_table.rst" --before-column Value
sed '/^hold-cell area, um2 /d' "$work/good_report.rst" > "$work/report_short.rst"
check_case report_short fail "^FAIL table 'Partition prp_corr' has 22 rows in the build and 21 in the earlier one" \
  figures "$good" --before-report "$work/report_short.rst" --before-column Value
check_case report_no_column fail "^FAIL .*: table 'Partition prp_corr' has no column 'Before'" \
  figures "$good" --before-report "$work/good_report.rst"

# The census on the floorplan's first database, which has no clock cell yet.
# The placed database no longer serves: the floorplan puts the partition's
# root gate and its kept buffer beside the clock pin.
check_case census_no_tree fail '^FAIL prp_corr: no clock buffer' \
  env CLOCK_DB="$build/prp_corr/results/ihp-sg13g2/prp_corr/base/2_1_floorplan.odb" \
  openroad -no_init -no_splash -threads 2 -exit scripts/clock_network.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
