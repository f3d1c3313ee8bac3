# Keeps each diode that flow/pre_global_route.tcl put beside a pin on the
# pin's net
#
# A repair that buffers such a net, for fanout or hold, can leave the pin and
# its diode on different nets, and the pin then has no diode. Each diode
# names its pin in the property antenna_pin (an instance's pin) or
# antenna_port (a port of the level), and is connected again to the pin's net
# where the two differ. The caller routes the nets that change.
proc rejoin_pin_diodes {} {
  set block [ord::get_db_block]
  set checked 0
  set moved 0
  foreach cell [$block getInsts] {
    set property [odb::dbStringProperty_find $cell antenna_pin]
    if { $property ne "NULL" } {
      set pin_name [$property getValue]
      set inst [$block findInst [file dirname $pin_name]]
      if { $inst eq "NULL" } {
        utl::error FLW 919 "diode [$cell getName]: instance of $pin_name not found"
      }
      set pin [$inst findITerm [file tail $pin_name]]
    } else {
      set property [odb::dbStringProperty_find $cell antenna_port]
      if { $property eq "NULL" } {
        continue
      }
      set pin_name [$property getValue]
      set pin [$block findBTerm $pin_name]
    }
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      utl::error FLW 920 "diode [$cell getName]: pin $pin_name not found or not connected"
    }
    set net [$pin getNet]
    set anode [$cell findITerm A]
    incr checked
    if { [$anode getNet] ne $net } {
      $anode disconnect
      $anode connect $net
      incr moved
    }
  }
  utl::info FLW 913 "Pin diodes: $checked checked, $moved connected again to their pins' nets"
  return $moved
}
