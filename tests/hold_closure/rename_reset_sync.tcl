# Copy of a database with the reset synchronizer's cells renamed, so that no
# name matches *reset_sync*: IN_DB=... OUT_DB=... openroad -exit tests/hold_closure/rename_reset_sync.tcl
read_db $::env(IN_DB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match *reset_sync* $name] } {
    $inst rename [string map {reset_sync reset_stage} $name]
    incr renamed
  }
}
puts "$renamed cells renamed"
write_db $::env(OUT_DB)
