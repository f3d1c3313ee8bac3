# Copy of a database with unconnected delay cells named as hold repair names
# them, a sixth of the standard-cell area: IN_DB=... OUT_DB=... openroad -exit tests/checks/add_hold_buffers.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if { ![$cell isBlock] && [$cell getType] ni {CORE_SPACER CORE_WELLTAP} } {
    set area [expr {$area + [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  }
}
set each [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int($area / 6 / $each)}]
for { set i 0 } { $i < $count } { incr i } {
  odb::dbInst_create $block $master hold[expr {900000 + $i}]
}
puts "$count delay cells added"
write_db $::env(OUT_DB)
