# Copy of a database with the clock pin of one register left unconnected
read_db $::env(IN_DB)
set block [ord::get_db_block]

set inst [$block findInst $::env(REGISTER)]
if { $inst eq "NULL" } {
  puts "ERROR no instance $::env(REGISTER) in $::env(IN_DB)"
  exit 1
}
# The RTL's cells are kept do-not-touch, which also locks their pins
$inst setDoNotTouch 0
[$inst findITerm CLK] disconnect
puts "disconnected [$inst getName]/CLK"
write_db $::env(OUT_DB)
