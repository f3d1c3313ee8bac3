#!/usr/bin/env bash
# scripts/antenna_gds on small cases: two that it must fail, one of them a
# diode that only Metal2 joins, which the kit's own deck passes, and one
# that it must pass
set -u
cd "$(dirname "$0")/../.."
work=${ANTENNA_TEST_DIR:-build/checks/antenna_gds_test}
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
if ! "$python" tests/antenna_gds/make_cases.py "$work"; then
  echo "FAIL cases not written"
  exit 1
fi

passed=0
failed=0
check_case() {
  local name=$1 expected=$2 pattern=$3
  local log=$work/$name.log
  ANTENNA_THREADS=2 scripts/antenna_gds "$work/$name.gds" "$name" "$work/$name" > "$log" 2>&1
  local status=$?
  local ok=0
  if [[ $expected == pass ]]; then
    [[ $status -eq 0 ]] && ok=1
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

check_case bare fail '^rule Ant\.b_Metal1: 1 markers'
check_case late_diode fail '^rule Ant\.b_Metal1: 1 markers'
check_case diode pass ''
check_case missing fail 'FAIL no GDS at'

echo "antenna_gds test: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
