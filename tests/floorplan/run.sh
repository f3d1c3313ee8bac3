#!/usr/bin/env bash
# scripts/check_floorplan.tcl on the placed partition, with the flow's own
# settings and with wrong ones that it must refuse
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

passed=0
failed=0

if ! make --no-print-directory -f flow/flow.mk place-prp_corr > /dev/null; then
  echo "FAIL placement of prp_corr"
  echo "0 passed, 1 failed"
  exit 1
fi

# Runs the check with extra make variables, then compares the exit status with
# what the case expects and looks for each listed item as passed or failed
check_case() {
  local name=$1 expected_status=$2 expected_items=$3
  shift 3
  local log=build/prp_corr/floorplan_test_$name.log
  make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/prp_corr/config.mk" SDC_FILE="$PWD/constraints/prp_corr_func.sdc" \
    "$@" RUN_SCRIPT="$PWD/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM="floorplan_test_$name" run > "$log" 2>&1
  local status=$?
  local ok=0 item
  if [[ $expected_status == pass && $status -eq 0 ]] || [[ $expected_status == fail && $status -ne 0 ]]; then
    ok=1
    for item in $expected_items; do
      grep -q "^${expected_status^^} $item:" "$log" || ok=0
    done
  fi
  if [[ $ok -eq 1 ]]; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

check_case own_settings pass "pin_plan pins_placed_once pins_as_planned pin_tracks"
check_case routing_layer_metal4 fail routing_layers MAX_ROUTING_LAYER=Metal4
check_case halo_10um fail halo_setting MACRO_HALO=10
check_case readout_row_wildcard fail "pins_placed_once pin_tracks" \
  FOOTPRINT_TCL="$PWD/tests/floorplan/readout_row_wildcard.tcl"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
