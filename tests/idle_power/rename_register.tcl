# Copy of a placed database with one register or lockup latch given a name that no RTL signal has
read_db $::env(IN_DB)
set block [ord::get_db_block]

set inst [$block findInst $::env(OLD_NAME)]
if { $inst eq "NULL" } {
  puts "ERROR no instance $::env(OLD_NAME) in $::env(IN_DB)"
  exit 1
}
$inst rename $::env(NEW_NAME)
puts "renamed $::env(OLD_NAME) to [$inst getName]"
write_db $::env(OUT_DB)
