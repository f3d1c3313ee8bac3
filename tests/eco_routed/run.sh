#!/usr/bin/env bash
# Electrical misses as the routed ECO reads them, on a near-limit case, on bad
# reports and on the top's routed database before its routed ECO
set -u
cd "$(dirname "$0")/../.."
work=${ECO_READING_TEST_DIR:-build/checks/eco_reading}
script=${ECO_ROUTED_SCRIPT:-flow/eco_routed.tcl}
top=build/prp/results/ihp-sg13g2/prp
openroad_run="openroad -no_init -no_splash -threads 4 -exit"
mkdir -p "$work"

passed=0
failed=0

# Runs one case and prints its readings
check_case() {
  local name=$1
  shift
  local log=$work/$name.log
  env ECO_READING_CASE=$name ECO_READING_WORK="$work/$name" ECO_ROUTED_SCRIPT="$script" "$@" \
    $openroad_run tests/eco_routed/reading.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(ok|case|net|note|old|new|count|FAIL) ' "$log"
  if [[ $status -eq 0 ]] && grep -q "^eco_reading $name: passed$" "$log"; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

check_case parser
check_case near_limit
check_case release ECO_READING_DB=$top/eco/5_3_fillcell.odb \
  ECO_READING_SPEF=$top/base/5_6_eco_routed_func_func_before ECO_READING_SDC=constraints/prp_func.sdc \
  PARTITION_VIEWS=build/prp_corr/views

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
