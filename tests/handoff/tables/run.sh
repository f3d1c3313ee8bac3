#!/usr/bin/env bash
# Pin tables of both levels, the partition's with broken group lists, and the
# generated tables of the notes on the build and on broken copies of its reports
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

# The database outputs that make integration-tables hands to the generator
tcl=$work/tcl
mkdir -p "$tcl"
check_case placement pass '^integration_tables: prp, [0-9]+ macros, placement written' \
  env TABLES_LEVEL=prp TABLES_DB="$top" TABLES_OUTPUT="$tcl/prp_pins.rst" TABLES_PLACEMENT="$tcl/prp_placement.txt" \
  openroad -no_init -no_splash -threads 1 -exit scripts/integration_tables.tcl
check_case pin-file pass '^integration_tables: prp_corr, [0-9]+ groups' \
  env TABLES_LEVEL=prp_corr TABLES_DB="$corr" TABLES_OUTPUT="$tcl/prp_corr_pins.rst" \
  openroad -no_init -no_splash -threads 1 -exit scripts/integration_tables.tcl

# A copy of the reports that the generator reads, with the databases linked
build=${TABLES_BUILD:-build}
reports=(handoff/prp/compare/func_slow.txt handoff/prp/compare/func_fast.txt checks/prp/outline_6_final.log)
for level in prp_corr prp; do
  reports+=(signoff/$level/report.json handoff/$level/manifest.json hold-closure/${level}_func.log
    checks/$level/hold_buffers_6_final.log checks/$level/idle_power_6_final.log
    $level/reports/ihp-sg13g2/$level/base/scan_chains.rpt)
  for mode in func shift; do
    for corner in slow fast; do
      reports+=(checks/$level/clocks_6_final_${mode}_$corner.log)
    done
  done
done
good=$work/good
rm -rf "$good"
for file in "${reports[@]}"; do
  if [[ ! -f $build/$file ]]; then
    echo "FAIL missing $build/$file"
    exit 1
  fi
  mkdir -p "$good/$(dirname "$file")"
  cp "$build/$file" "$good/$file"
done
for database in "$corr" "$top"; do
  mkdir -p "$(dirname "$good/${database#$build/}")"
  ln -s "$(realpath "$database")" "$good/${database#$build/}"
done

# A fresh copy of the good reports or database outputs, to be broken by the command that follows
broken() {
  rm -rf "$work/$1"
  cp -a "$2" "$work/$1"
  echo "$work/$1"
}

# The release that the committed tables name, which the generator checks against its record
release=$(tr '\n' ' ' < doc/tables/build.rst | sed -n -E 's/.*\(release ([^)]+)\).*/\1/p')

notes() {
  local name=$1
  shift
  python3 scripts/integration_doc.py --out "$work/out/$name" ${release:+--release "$release"} "$@"
}

same_files() {
  diff -r "$1" "$2" && echo "the same files"
}

# Runs a case that must fail, then checks that it wrote nothing
check_refusal() {
  local name=$1 pattern=$2 reports=$3 outputs=$4
  shift 4
  check_case "$name" fail "$pattern" notes "$name" "$reports" --tables "$outputs" "$@"
  if [[ -e $work/out/$name ]]; then
    echo "FAIL $name wrote $work/out/$name"
    failed=$((failed + 1))
  fi
}

rm -rf "$work/out"
check_case notes pass '^integration_doc: 10 tables of commit [0-9a-f]{7} written' notes good "$good" --tables "$tcl"
check_case notes-current pass '^the same files$' same_files "$work/out/good" doc/tables

copy=$(broken missing_hold_closure "$good")
rm "$copy/hold-closure/prp_func.log"
check_refusal missing_hold_closure '^FAIL missing hold-closure/prp_func.log$' "$copy" "$tcl"

copy=$(broken missing_compare "$good")
rm "$copy/handoff/prp/compare/func_fast.txt"
check_refusal missing_compare '^FAIL missing handoff/prp/compare/func_fast.txt$' "$copy" "$tcl"

# The top's stitching report without its partition chains, and the partition's without its latches
copy=$(broken no_partition_chains "$good")
sed -i '/^Partition chains$/,/^$/d' "$copy/prp/reports/ihp-sg13g2/prp/base/scan_chains.rpt"
check_refusal no_partition_chains '^FAIL prp/reports/ihp-sg13g2/prp/base/scan_chains.rpt: no partition chains$' \
  "$copy" "$tcl"
copy=$(broken no_lockup_latches "$good")
sed -i '/^Lockup latches$/,$d' "$copy/prp_corr/reports/ihp-sg13g2/prp_corr/base/scan_chains.rpt"
check_refusal no_lockup_latches "^FAIL .*prp_corr/base/scan_chains.rpt: the section 'Lockup latches' found 0 times" \
  "$copy" "$tcl"

# One value of a clock row no longer a number
copy=$(broken altered_clock_row "$good")
sed -i -E 's/^(clk_smp +registers +[0-9]+ +[0-9.]+) +[0-9.]+/\1 n\/a/' "$copy/checks/prp/clocks_6_final_func_fast.log"
check_refusal altered_clock_row '^FAIL checks/prp/clocks_6_final_func_fast.log line [0-9]+ does not parse' \
  "$copy" "$tcl"

# Hold classes that no longer add up to the level's hold cells
copy=$(broken hold_classes "$good")
sed -i -E 's/^(sram +[0-9]+ +[0-9.]+ +)([0-9]+)/\1999/' "$copy/hold-closure/prp_corr_func.log"
check_refusal hold_classes '^FAIL hold-closure/prp_corr_func.log: the classes do not add up to [0-9]+ hold cells$' \
  "$copy" "$tcl"

# Sign-off's record without the ground rail's drop, and with a source that is not the commit's
copy=$(broken no_ground_drop "$good")
python3 -c 'import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"] if item["name"] != "drop/VSS"]
json.dump(report, open(path, "w"))' "$copy/signoff/prp_corr/report.json"
check_refusal no_ground_drop '^FAIL signoff/prp_corr/report.json: no ir item drop/VSS$' "$copy" "$tcl"
copy=$(broken other_source "$good")
python3 -c 'import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["inputs"]["constraints/prp_func.sdc"] = "0" * 64
json.dump(report, open(path, "w"))' "$copy/signoff/prp/report.json"
check_refusal other_source '^FAIL signoff/prp/report.json: input constraints/prp_func.sdc differs from commit' \
  "$copy" "$tcl"

# The two levels' hand-off manifests of different commits
copy=$(broken two_commits "$good")
other=$(git rev-list --max-parents=0 HEAD | head -1)
sed -i -E "s/\"commit\": \"[0-9a-f]{40}/\"commit\": \"$other/" "$copy/handoff/prp_corr/manifest.json"
check_refusal two_commits '^FAIL the hand-off manifests give commits .* so the two levels are of different builds$' \
  "$copy" "$tcl"

# A pin table of another database, and a placement without the partitions
outputs=$(broken pins_of_placement "$tcl")
sed -i '1s/6_final.odb/3_place.odb/' "$outputs/prp_corr_pins.rst"
check_refusal pins_of_placement '^FAIL .*prp_corr_pins.rst was written from .*3_place.odb, not from ' "$good" "$outputs"
outputs=$(broken no_partitions "$tcl")
sed -i '/^macro u_corr[0-9] /d' "$outputs/prp_placement.txt"
check_refusal no_partitions '^FAIL .*/no_partitions/prp_placement.txt places no prp_corr$' \
  "$good" "$outputs"

# A release whose record does not name the build's commit
check_refusal wrong_release '^FAIL runs/release-1.0.rst does not name commit [0-9a-f]{7}$' "$good" "$tcl" --release 1.0

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
