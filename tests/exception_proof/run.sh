#!/usr/bin/env bash
# The exception proof on the placed netlists, and on bad copies that it must refuse
set -u
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON:-python3}
work=${PROOF_TEST_DIR:-build/proof/test}
corr_db=${PROOF_CORR_DB:-build/prp_corr/results/ihp-sg13g2/prp_corr/base/3_place.odb}
top_db=${PROOF_TOP_DB:-build/prp/results/ihp-sg13g2/prp/base/3_place.odb}
views=${PROOF_VIEWS:-build/prp_corr/views}
proof="$PYTHON scripts/exception_proof --views $views"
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
    [[ $status -eq 0 ]] && grep -q '^exception_proof: PASS$' "$log" && ok=1
  elif [[ $status -ne 0 ]] && grep -q '^exception_proof: FAIL' "$log" && grep -Eq "$pattern" "$log"; then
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

# The real netlists, written from the databases, which the bad cases copy
check_case real pass - $proof --db prp_corr=$corr_db --db prp=$top_db --work "$work/real"
corr=$work/real/prp_corr.v
top=$work/real/prp.v
if [[ ! -f $corr || ! -f $top ]]; then
  echo "FAIL no netlists written from $corr_db and $top_db"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

bad() {
  $PYTHON tests/exception_proof/bad_netlist.py "$1" "$2" "$work/$3.v"
}
bad scan-enable "$top" scan_enable
bad unscanned "$top" unscanned
bad first-stage-data "$corr" first_stage_data
bad renamed "$corr" renamed
bad truncated "$top" truncated

# A crossing synchronizer whose scan enable is not held at 1 in shift mode,
# and one left as a plain flop
check_case scan_enable fail '^FAIL prp shift: exception [0-9]+ to .*sync_stage1_q_reg/D lies inside clk_scan' \
  $proof --netlist prp_corr=$corr --netlist prp=$work/scan_enable.v --work "$work/scan_enable"
check_case unscanned fail '^FAIL prp shift: exception [0-9]+ to .*sync_stage1_q_reg/D lies inside clk_scan, and sg13g2_dfrbp_1' \
  $proof --netlist prp_corr=$corr --netlist prp=$work/unscanned.v --work "$work/unscanned"

# A reset synchronizer whose first stage does not load a constant, which also
# leaves the top's partition reset pins without an argument
check_case first_stage_data fail '^FAIL prp_corr func: exception 1 to .*reset_sync/sync_stage1_q_reg/RESET_B: the stages do not act' \
  $proof --netlist prp_corr=$work/first_stage_data.v --netlist prp=$top --work "$work/first_stage_data"

# Constraints whose pin sets match nothing
check_case empty_set fail '^FAIL prp_corr func: exception 1 \(set_max_delay\) has an empty -to set' \
  $proof --netlist prp_corr=$work/renamed.v --netlist prp=$top --work "$work/empty_set"

# A netlist that the timer cannot read, and a missing tool
check_case truncated fail '^FAIL sta stopped with status' \
  $proof --netlist prp_corr=$corr --netlist prp=$work/truncated.v --work "$work/truncated"
tools=$work/tools
rm -rf "$tools"
mkdir -p "$tools"
for tool in sta openroad; do
  ln -s "$(command -v $tool)" "$tools/$tool"
done
interpreter=$($PYTHON -c 'import sys; print(sys.executable)')
check_case no_yosys fail '^FAIL yosys is not installed' \
  env PATH="$tools" "$interpreter" scripts/exception_proof --views "$views" \
  --netlist prp_corr=$corr --netlist prp=$top --work "$work/no_yosys"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
