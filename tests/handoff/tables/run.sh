#!/usr/bin/env bash
# Pin tables of both levels, and the partition's with broken group lists
set -u
cd "$(dirname "$0")/../../.."
work=${TABLES_DIR:-build/handoff/tables}/test
corr=${HANDOFF_RESULTS_prp_corr:-build/prp_corr/results/ihp-sg13g2/prp_corr/base}/6_final.odb
top=${HANDOFF_RESULTS_prp:-build/prp/results/ihp-sg13g2/prp/base}/6_final.odb
cases=tests/handoff/tables
rm -rf "$work"
mkdir -p "$work"

for database in "$corr" "$top"; do
  if [[ ! -s $database ]]; then
    echo "FAIL missing $database"
    exit 1
  fi
done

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
  if [[ $expected == pass && $status -eq 0 ]] && grep -Eq -- "$pattern" "$log"; then
    ok=1
  elif [[ $expected == fail && $status -ne 0 ]] && grep -Eq -- "$pattern" "$log"; then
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

tables() {
  env TABLES_LEVEL="$1" TABLES_DB="$2" TABLES_GROUPS="$3" \
    openroad -no_init -no_splash -threads 1 -exit scripts/integration_tables.tcl
}

# Both levels as built
check_case prp_corr pass '^All [0-9]+ signal pins of ``prp_corr`` lie on its south edge' tables prp_corr "$corr" ""
check_case prp pass '^\| ``clk_core``, ``rst_core_n`` +\| in +\| north +\| Metal4 +\|' tables prp "$top" ""

# Group lists that miss a port, hold one twice or name a port that is gone
check_case missing-port fail '^FAIL pin busy is in no group$' tables prp_corr "$corr" $cases/missing_port.tcl
check_case two-groups fail '^FAIL pin busy is in more than one group \(pattern busy of group 1, pattern busy of group 6\)$' \
  tables prp_corr "$corr" $cases/two_groups.tcl
check_case stale-pattern fail '^FAIL pattern pass_cancel of group 4 matches no signal pin$' \
  tables prp_corr "$corr" $cases/stale_pattern.tcl

# Wrong or missing database
check_case wrong-level fail "^FAIL $corr holds prp_corr, not prp$" tables prp "$corr" ""
check_case missing-database fail "^FAIL missing $work/none.odb$" tables prp_corr "$work/none.odb" ""

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
