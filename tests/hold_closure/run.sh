#!/usr/bin/env bash
# Hold closure by class on the routed partition, and on bad inputs that it must refuse
set -u
cd "$(dirname "$0")/../.."
work=${HOLD_TEST_DIR:-build/hold-closure/test}
database=build/signoff/prp_corr/layout/final.odb
spef=build/signoff/prp_corr/parasitics/fast_1p32V_m40C.spef
openroad_run="openroad -no_init -no_splash -threads 4 -exit"
mkdir -p "$work"

passed=0
failed=0

# Runs one case, then compares the exit status and, for a failure, the
# expected line of the log
check_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local ok=0
  if [[ $expected == pass ]]; then
    [[ $status -eq 0 ]] && grep -q '^hold_closure: passed$' "$log" && ok=1
  elif [[ $status -ne 0 ]] && grep -q '^hold_closure: [0-9]* failed$' "$log" && grep -Eq "$pattern" "$log"; then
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

for file in $database $spef build/signoff/prp/layout/final.odb; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Bad inputs: the root clock gate held closed, a virtual clock, the parasitics
# of one loaded port net taken out, the reset synchronizer renamed, and a
# crossing of the top misspelt
cp constraints/prp_corr_func.sdc "$work/closed_gate.sdc"
echo 'set_case_analysis 0 [get_pins u_clock_gate/u_cell/GATE]' >> "$work/closed_gate.sdc"
sed 's/-period 8.333 \[get_ports clk_core\]/-period 8.333/' constraints/prp_corr_func.sdc > "$work/virtual_clock.sdc"
awk '/^\*[0-9]+ bc_valid$/ { index_of = $1 }
     /^\*D_NET / && $2 == index_of { skip = 1 }
     !skip { print }
     /^\*END/ { skip = 0 }' "$spef" > "$work/no_bc_valid.spef"
sed 's/u_timebase\.time_gray_q\*/u_timebase.time_grey_q*/' signoff/prp.toml > "$work/misspelt_crossing.toml"
IN_DB=$database OUT_DB=$work/renamed_reset_sync.odb $openroad_run tests/hold_closure/rename_reset_sync.tcl \
  > "$work/renamed_reset_sync_make.log" 2>&1

hold() {
  env HOLD_LEVEL=prp_corr HOLD_MODE=func "$@" $openroad_run scripts/hold_closure.tcl
}
check_case partition_func pass - hold
check_case missing_spef fail '^FAIL missing .*/none.spef$' hold HOLD_SPEF="$work/none.spef"
check_case closed_gate fail '^FAIL [0-9]+ register clock pins have no clock' hold HOLD_SDC="$work/closed_gate.sdc"
check_case virtual_clock fail '^FAIL .*virtual_clock.sdc did not read' hold HOLD_SDC="$work/virtual_clock.sdc"
check_case unannotated_port_net fail '^FAIL 1 loaded nets have no or partial parasitics' hold HOLD_SPEF="$work/no_bc_valid.spef"
check_case renamed_reset_sync fail '^FAIL class reset matches nothing in prp_corr' hold HOLD_DB="$work/renamed_reset_sync.odb"
check_case misspelt_crossing fail '^FAIL crossing pattern u_timebase.time_grey_q\* in .* matches no register' \
  env HOLD_LEVEL=prp HOLD_MODE=func HOLD_CONFIG="$work/misspelt_crossing.toml" $openroad_run scripts/hold_closure.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
