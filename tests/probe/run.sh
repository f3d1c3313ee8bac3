#!/usr/bin/env bash
# Testbench runs that force signals inside the design, which the sign-off bench must not do
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PROBE_WORK:-$root/build/probe}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=(time_reset_probe)

command -v verilator >/dev/null || { echo "probe: verilator not found"; exit 1; }
mkdir -p "$work"

# Sources of the top, with the SRAM models of the kit and the two kit cells
mapfile -t sources < <(python3 - "$root/designs/prp.json" "$kit" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["macros"]:
    if name.startswith("RM_IHPSG13_"):
        print(os.path.join(sys.argv[2], name + ".v"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
PY
)
sources=("$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
         scripts/four_state_sim_cells.v "${sources[@]}")

cd "$root"
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= -DPRP_TB_PROBE --x-initial unique --x-assign unique \
  --top-module prp_tb --prefix Vbench -o bench --Mdir "$work/obj" -Itb -Irtl \
  "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "probe: build failed"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "probe: build failed"; exit 1; }

status=0
for test in "${tests[@]}"; do
  log=$work/$test.log
  rc=0
  timeout 600 "$work/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=8.333 > "$log" 2>&1 || rc=$?
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [[ $rc == 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "probe: $test passed"
  else
    grep -v '^- ' "$log" | tail -n 12
    echo "probe: $test failed (exit $rc)"
    status=1
  fi
done
exit $status
