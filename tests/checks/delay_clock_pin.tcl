# Copy of a database with a chain of delay cells in front of one register's
# clock pin: IN_DB=... OUT_DB=... openroad -exit tests/checks/delay_clock_pin.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# First scan flop by name
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_sdfrbp_1" } {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
lassign [$flop getLocation] x y

set driver_net $net
for { set i 0 } { $i < 6 } { incr i } {
  set delay [odb::dbInst_create $block $master clock_delay_$i]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block clock_delay_net_$i]
  $driver_net setSigType CLOCK
  [$delay findITerm X] connect $driver_net
}
$clock_pin disconnect
$clock_pin connect $driver_net
puts "six delay cells in front of [$flop getName]/CLK"
write_db $::env(OUT_DB)
