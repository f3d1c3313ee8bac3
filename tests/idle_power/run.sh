#!/usr/bin/env bash
# Idle power on the placed partition, and on copies with one register or lockup latch renamed
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
PYTHON=${PYTHON:-python3}
work=${IDLE_POWER_TEST_DIR:-build/idle_power/test}
corr=${IDLE_POWER_TEST_DB:-build/prp_corr/results/ihp-sg13g2/prp_corr/base/3_place.odb}
openroad_run="openroad -no_init -no_splash -threads 3 -exit"
mkdir -p "$work"

if [[ ! -f $corr ]]; then
  echo "FAIL missing $corr"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

result() {
  if [[ $1 -eq 1 ]]; then
    echo "ok   $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2 ($3)"
    failed=$((failed + 1))
  fi
}

idle_power() {
  $PYTHON scripts/idle_power --db "$1" --sdc constraints/prp_corr_func.sdc --scope dut/u_corr0 --work "$work/power"
}

# Registers that the check found without activity, from its FAIL line
unmapped_count() {
  local count
  count=$(sed -n 's/^FAIL +test=[a-z]*: \([0-9]*\) registers matched no signal.*/\1/p' "$1" | head -1)
  echo "${count:-0}"
}

# Names that synthesis gives to arrays, state registers and lockup latches
log=$work/mapping.log
$PYTHON tests/idle_power/mapping.py > "$log" 2>&1
status=$?
ok=0
[[ $status -eq 0 ]] && grep -q '^mapping: 9 mapped, 2 lockups, 5 without activity, 0 errors$' "$log" && ok=1
result $ok mapping "exit $status, see $log"

# Bad copies: a flop of the control unit and the scan lockup latch under names
# that no RTL signal or flow step gives
register='u_ctrl/drain_lag\[2\]_reg'
renamed_register='u_ctrl/drain_spare\[2\]_reg'
lockup='scan_lockup_0_0'
renamed_lockup='u_front/scan_latch_0_0'
rm -f "$work/renamed_register.odb" "$work/renamed_lockup.odb" "$work/power/dut.u_corr0/idle.saif"
IN_DB=$corr OUT_DB=$work/renamed_register.odb OLD_NAME=$register NEW_NAME=$renamed_register \
  $openroad_run tests/idle_power/rename_register.tcl > "$work/renamed_register_make.log" 2>&1
IN_DB=$corr OUT_DB=$work/renamed_lockup.odb OLD_NAME=$lockup NEW_NAME=$renamed_lockup \
  $openroad_run tests/idle_power/rename_register.tcl > "$work/renamed_lockup_make.log" 2>&1
for copy in renamed_register renamed_lockup; do
  if [[ ! -f $work/$copy.odb ]]; then
    echo "FAIL no copy $work/$copy.odb, see $work/${copy}_make.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# The partition as placed must reach a verdict: the power figures with every
# register accounted for, or a list of the registers without activity
log=$work/partition.log
idle_power "$corr" > "$log" 2>&1
status=$?
base=$(unmapped_count "$log")
ok=0
if [[ $status -eq 0 ]] && grep -Eq '^registers [1-9][0-9]* mapped to RTL signals, [0-9]+ scan lockup latches' "$log" \
   && grep -q '^PASS idle power' "$log"; then
  ok=1
elif [[ $status -ne 0 ]] && [[ $base -gt 0 ]] && grep -q '^idle_power: failed$' "$log"; then
  ok=1
fi
result $ok partition "exit $status, see $log"
echo "     partition: exit $status, $base registers without activity"

# Each bad copy must fail with exactly one more register, named
bad_case() {
  local name=$1 instance=$2
  local log=$work/$name.log
  idle_power "$work/$name.odb" > "$log" 2>&1
  local status=$?
  local count
  count=$(unmapped_count "$log")
  local ok=0
  if [[ $status -ne 0 ]] && [[ $count -eq $((base + 1)) ]] && grep -Fq "UNMAPPED $instance " "$log" \
     && ! grep -Fq "UNMAPPED $instance " "$work/partition.log"; then
    ok=1
  fi
  result $ok "$name" "exit $status, $count registers without activity against $base, see $log"
}
bad_case renamed_register "$renamed_register"
bad_case renamed_lockup "$renamed_lockup"

# The power step must name the outputs of a register that its SAIF file leaves
# out, here u_ctrl/drain_lag[2] taken out of the partition's idle activity
saif=$work/power/dut.u_corr0/idle.saif
log=$work/dropped_register.log
ok=0
if [[ -f $saif ]]; then
  awk -v name='(INSTANCE drain_lag\\[2\\]_reg' '
    !skip && index($0, name) && $0 ~ /_reg$/ { skip = 1; depth = 0 }
    skip { depth += gsub(/\(/, "("); depth -= gsub(/\)/, ")"); if (depth == 0) skip = 0; next }
    { print }' "$saif" > "$work/dropped_register.saif"
  POWER_STEP=power POWER_DB=$corr POWER_SDC=constraints/prp_corr_func.sdc POWER_SAIF=$work/dropped_register.saif \
    POWER_SCOPE=level PARTITION_VIEWS= $openroad_run scripts/idle_power.tcl > "$log" 2>&1
  if grep -Fxq 'UNANNOTATED u_ctrl/drain_lag[2]_reg/Q' "$log" && grep -Fxq 'UNANNOTATED u_ctrl/drain_lag[2]_reg/Q_N' "$log" \
     && ! grep -Fq 'drain_lag\[2\]_reg' "$work/dropped_register.saif"; then
    ok=1
  fi
fi
result $ok dropped_register "see $log"

# The breakdown traces the routed top from its clock ports, and must stop on
# a copy whose sample root multiplexer has lost its name and on one whose
# free-branch register has lost its clock
top=${IDLE_POWER_TEST_TOP_DB:-build/prp/results/ihp-sg13g2/prp/base/6_final.odb}
root='u_clocks/u_smp_clock_mux/u_cell'
clocked='u_clocks/warm_count_q\[0\]_reg'
breakdown() {
  BREAKDOWN_STEP=trace POWER_DB=$1 $openroad_run scripts/idle_breakdown.tcl > "$2" 2>&1
}
if [[ -f $top ]]; then
  rm -f "$work/renamed_root.odb" "$work/unclocked_register.odb"
  IN_DB=$top OUT_DB=$work/renamed_root.odb OLD_NAME=$root NEW_NAME=u_clocks/u_smp_clock_mux/u_spare \
    $openroad_run tests/idle_power/rename_register.tcl > "$work/renamed_root_make.log" 2>&1
  IN_DB=$top OUT_DB=$work/unclocked_register.odb REGISTER=$clocked \
    $openroad_run tests/idle_power/disconnect_clock.tcl > "$work/unclocked_register_make.log" 2>&1

  log=$work/breakdown_top.log
  breakdown "$top" "$log"
  status=$?
  ok=0
  [[ $status -eq 0 ]] && grep -Eq '^idle_breakdown traced [1-9][0-9]* standard cells' "$log" \
    && grep -q '^idle_breakdown: traced$' "$log" && ok=1
  result $ok breakdown_top "exit $status, see $log"

  log=$work/breakdown_renamed_root.log
  ok=0
  if [[ -f $work/renamed_root.odb ]]; then
    breakdown "$work/renamed_root.odb" "$log"
    status=$?
    [[ $status -ne 0 ]] && grep -Fxq "FAIL no clock root or gate $root in $work/renamed_root.odb" "$log" \
      && ! grep -q '^idle_breakdown traced' "$log" && ok=1
  else
    status="no copy, see $work/renamed_root_make.log"
  fi
  result $ok breakdown_renamed_root "exit $status, see $log"

  log=$work/breakdown_unclocked_register.log
  ok=0
  if [[ -f $work/unclocked_register.odb ]]; then
    breakdown "$work/unclocked_register.odb" "$log"
    status=$?
    [[ $status -ne 0 ]] && grep -Fxq "UNASSIGNED $clocked" "$log" \
      && grep -q '^FAIL no line for 1 instances' "$log" && ok=1
  else
    status="no copy, see $work/unclocked_register_make.log"
  fi
  result $ok breakdown_unclocked_register "exit $status, see $log"
else
  result 0 breakdown_top "missing $top"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
