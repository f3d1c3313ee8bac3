# Synthesis of one level, run by the flow's synth.sh
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc env_list { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return {}
}

# Cell and macro views
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --compat=vcs --ignore-assertions]
foreach module [env_list SYNTH_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# The RTL instantiates its clock gates and root clock muxes as cells
foreach cell [env_list KEEP_CELLS] {
  setattr -set keep 1 t:$cell
}

# Coarse and fine passes, every module kept. State machines keep the RTL's
# encoding, so that every flop of the netlist maps to an RTL register bit
# for the idle-power check's activity.
synth -top $top -nofsm -run :fine
synth -top $top -nofsm -run fine:check -noabc
opt_clean -purge

# Name each flop after the register it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map to cells
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [env_list DONT_USE_CELLS] {
  lappend dont_use_args -dont_use $cell
}

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set constraints $::env(OBJECTS_DIR)/abc.constr
file mkdir $::env(OBJECTS_DIR)
set fh [open $constraints w]
puts $fh "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $fh "set_load $::env(ABC_LOAD_IN_FF)"
close $fh
set abc_args [list -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints]
if { [env_list ABC_CLOCK_PERIOD_IN_PS] ne "" } {
  lappend abc_args -D $::env(ABC_CLOCK_PERIOD_IN_PS)
}
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
file mkdir $reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
tee -q -o $reports/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $results/1_2_yosys.v
