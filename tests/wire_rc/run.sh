#!/usr/bin/env bash
# The wire value fit on a small routed sample, and on inputs that it must refuse
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
passed=0
failed=0

# Nets of known capacitance per micron on each layer: 0.1, 0.15, 0.12 and
# 0.16 fF/um nominal, 0.4 ohm/um, written at the slow corner's 1.12
write_sample() {
  local spef=$1 lengths=$2 clocks=$3
  python3 - "$spef" "$lengths" "$clocks" <<'PY'
import random, sys
spef, lengths, clocks = sys.argv[1:]
random.seed(1)
c = [0.10, 0.15, 0.12, 0.16]
with open(spef, "w") as s, open(lengths, "w") as l, open(clocks, "w") as k:
    s.write('*SPEF "ieee 1481-1999"\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*NAME_MAP\n')
    for n in range(400):
        s.write(f"*{n + 1} net{n}\n")
    l.write("tool net total_wl #pins #vias Metal1_wl Metal2_wl Metal3_wl Metal4_wl Metal5_wl TopMetal1_wl TopMetal2_wl \n")
    for n in range(400):
        lay = [random.uniform(0, 400) for _ in range(4)]
        vias = random.randint(2, 8)
        cap = sum(a * b for a, b in zip(lay, c)) * 1.12 / 1000
        res = 0.4 * sum(lay) + 20 * vias
        s.write(f"*D_NET *{n + 1} {cap:.6f}\n*CONN\n*CAP\n1 *{n + 1}:1 {cap:.6f}\n*RES\n1 *{n + 1}:1 *{n + 1}:2 {res:.4f}\n*END\n\n")
        l.write(f"drt: net{n} {sum(lay):.2f} 2 {vias} 0 " + " ".join(f"{x:.2f}" for x in lay) + " 0 0\n")
        if n % 10 == 0:
            k.write(f"net{n}\n")
PY
}

check_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if { [[ $expected == pass ]] && [[ $status -eq 0 ]] && grep -Eq "$pattern" "$log"; } ||
     { [[ $expected == fail ]] && [[ $status -ne 0 ]] && grep -Eq "$pattern" "$log"; }; then
    echo "ok   $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status)"
    sed 's/^/     /' "$log" | tail -5
    failed=$((failed + 1))
  fi
}

write_sample "$work/good.spef" "$work/good.length.txt" "$work/good.clock.txt"
fit() {
  python3 scripts/wire_rc_fit.py --out "$work/values.tcl" --tech-lef "$lef" \
    --level sample "$1" 1.12 "$2" "$work/good.clock.txt"
}

check_case good pass '^Metal5: 0\.1600 fF/um, 0\.4000 ohm/um' fit "$work/good.spef" "$work/good.length.txt"

# A length file without the Metal5 column
sed 's/ Metal5_wl//; s/^\(drt: \S* \S* \S* \S* \S* \S* \S* \S*\) \S*/\1/' "$work/good.length.txt" > "$work/no_metal5.length.txt"
check_case no_layer_column fail 'FAIL wire_rc_fit' fit "$work/good.spef" "$work/no_metal5.length.txt"

# Lengths of another database: most extracted nets are not found
sed 's/^drt: net/drt: other/' "$work/good.length.txt" > "$work/other.length.txt"
check_case other_database fail 'FAIL wire_rc_fit: sample: only 0 of 400' fit "$work/good.spef" "$work/other.length.txt"

# No Metal4 wire at all
awk '$1 == "drt:" { $9 = "0" } { print }' "$work/good.length.txt" > "$work/no_metal4.length.txt"
check_case no_metal4_wire fail 'FAIL wire_rc_fit: Metal4 has 0 um' fit "$work/good.spef" "$work/no_metal4.length.txt"

# A resistor line that is cut
sed '0,/^1 \*1:1 \*1:2/s/^1 \*1:1 \*1:2 .*/1 *1:1 *1:2/' "$work/good.spef" > "$work/cut.spef"
check_case cut_resistor fail 'resistor line not read' fit "$work/cut.spef" "$work/good.length.txt"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
