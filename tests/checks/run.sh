#!/usr/bin/env bash
# The project's own checks on the placed levels, and on bad inputs that each must refuse
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
work=build/checks/test
corr=build/prp_corr/results/ihp-sg13g2/prp_corr/base
top=build/prp/results/ihp-sg13g2/prp/base
openroad_run="openroad -no_init -no_splash -threads 3 -exit"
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

# Inputs: a tree with hold repair on a copy of the placed partition, written
# as a flow stage with its log, and bad copies of the databases
for file in $corr/3_place.odb $top/3_place.odb; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
tree=$work/tree
mkdir -p "$tree/logs"
if ! IN_DB=$corr/3_place.odb OUT_DB=$tree/4_1_cts.odb $openroad_run tests/checks/build_tree.tcl > "$tree/logs/4_1_cts.log" 2>&1; then
  echo "FAIL clock tree of the test copy, see $tree/logs/4_1_cts.log"
  echo "0 passed, 1 failed"
  exit 1
fi
IN_DB=$tree/4_1_cts.odb OUT_DB=$work/delayed_clock_pin.odb $openroad_run tests/checks/delay_clock_pin.tcl > "$work/delayed_clock_pin_make.log" 2>&1
IN_DB=$tree/4_1_cts.odb OUT_DB=$work/extra_hold_buffers.odb $openroad_run tests/checks/add_hold_buffers.tcl > "$work/extra_hold_buffers_make.log" 2>&1
IN_DB=$corr/3_place.odb OUT_DB=$work/bypassed_clock_gate.odb $openroad_run tests/checks/bypass_clock_gate.tcl > "$work/bypassed_clock_gate_make.log" 2>&1
IN_DB=$top/3_place.odb OUT_DB=$work/wide_channel.odb RESHAPE=channel $openroad_run tests/checks/reshape_top.tcl > "$work/wide_channel_make.log" 2>&1
IN_DB=$top/3_place.odb OUT_DB=$work/square_die.odb RESHAPE=die $openroad_run tests/checks/reshape_top.tcl > "$work/square_die_make.log" 2>&1

# Clocks: the fast corner meets the limits on this tree; six delay cells in
# front of one register break skew, and a database without a tree is refused
clocks() {
  CHECK_DB=$1 CHECK_SDC=constraints/prp_corr_func.sdc CHECK_MODE=func CHECK_CORNER=fast \
    $openroad_run scripts/check_clocks.tcl
}
check_case clocks_tree pass - clocks "$tree/4_1_cts.odb"
check_case clocks_delayed_pin fail '^clk_core +registers .* FAIL$' clocks "$work/delayed_clock_pin.odb"
check_case clocks_no_tree fail '^FAIL prp_corr: no clock tree' clocks "$corr/3_place.odb"

# Hold buffers
hold_buffers() {
  CHECK_DB=$1 CHECK_LOGS=$2 $openroad_run scripts/check_hold_buffers.tcl
}
check_case hold_buffers_tree pass - hold_buffers "$tree/4_1_cts.odb" "$tree/logs"
cp "$work/extra_hold_buffers.odb" "$work/4_1_cts.odb"
check_case hold_buffers_extra fail '^hold buffer area .* FAIL$' \
  hold_buffers "$work/4_1_cts.odb" "$tree/logs"
check_case hold_buffers_no_repair fail '^FAIL no hold repair' \
  hold_buffers "$corr/3_place.odb" build/prp_corr/logs/ihp-sg13g2/prp_corr/base

# Outline
outline() {
  CHECK_DB=$1 $openroad_run scripts/check_outline.tcl
}
check_case outline_top pass - outline "$top/3_place.odb"
check_case outline_wide_channel fail '^FAIL channel_u_corr0_u_corr1' outline "$work/wide_channel.odb"
check_case outline_square_die fail '^FAIL outline' outline "$work/square_die.odb"

# Idle power: the partition's idle share, and the same with its root gate bypassed
idle_power() {
  python3 scripts/idle_power --db "$1" --sdc constraints/prp_corr_func.sdc --scope dut/u_corr0 --work "$work/power"
}
check_case idle_power_partition pass - idle_power "$corr/3_place.odb"
check_case idle_power_bypassed_gate fail '^FAIL idle power' idle_power "$work/bypassed_clock_gate.odb"

# Flat timing: shift mode meets timing on the placed levels, and fails with
# clk_scan at 2 ns or with the parasitics of one partition copy left out
mkdir -p "$work/flat"
FLAT_DB=$corr/3_place.odb FLAT_NETLIST=$work/flat/prp_corr.v FLAT_SPEF=$work/flat/prp_corr.spef \
  $openroad_run scripts/flat_timing.tcl > "$work/flat/prp_corr.log" 2>&1
FLAT_DB=$top/3_place.odb FLAT_NETLIST=$work/flat/prp.v FLAT_SPEF=$work/flat/prp.spef \
  $openroad_run scripts/flat_timing.tcl > "$work/flat/prp.log" 2>&1
# The shift SDC sources the crossing bounds from its own folder
sed 's/-period 40.0/-period 2.0/' constraints/prp_shift.sdc > "$work/flat/prp_shift_2ns.sdc"
cp constraints/prp_crossings.sdc "$work/flat/"
flat_timing() {
  FLAT_MODE=shift FLAT_CORNER=slow_1p08V_125C FLAT_SDC=$1 FLAT_TOP=$work/flat/prp.v FLAT_TOP_SPEF=$work/flat/prp.spef \
    FLAT_PARTITION=$work/flat/prp_corr.v FLAT_PARTITION_SPEF=$work/flat/prp_corr.spef \
    FLAT_PARASITICS="estimated from placement" FLAT_LEAVE_OUT=${2:-} sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
}
check_case flat_timing_shift pass - flat_timing constraints/prp_shift.sdc
check_case flat_timing_fast_scan_clock fail '^shift +slow_1p08V_125C +setup +-[0-9.]+ +-[0-9.]+ +[1-9][0-9]* ' \
  flat_timing "$work/flat/prp_shift_2ns.sdc"
check_case flat_timing_partition_spef_left_out fail '^FAIL [1-9][0-9]* drivers with a load are not fully annotated' \
  flat_timing constraints/prp_shift.sdc u_corr3

# Four-state reset: the partition as it is, and with its count of reads in
# flight left out of reset, which leaves busy unknown
rm -rf "$work/rtl_unreset"
cp -r rtl "$work/rtl_unreset"
sed -i '/inflight <= 2.d0;/d' "$work/rtl_unreset/corr_front.sv"
check_case four_state_partition pass - env FOUR_STATE_WORK="$work/four_state" scripts/four_state_sim prp_corr
check_case four_state_unreset_register fail '^UNKNOWN busy' \
  env FOUR_STATE_WORK="$work/four_state_bad" scripts/four_state_sim prp_corr "$work/rtl_unreset"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
