# Routed length by layer of every net with a wire, and the names of the clock nets
#   WIRE_DB=routed.odb WIRE_OUT=prefix openroad -exit scripts/wire_lengths.tcl
# Writes WIRE_OUT.length.txt (report_wire_length -detailed_route -verbose)
# and WIRE_OUT.clock.txt (the nets whose signal type is CLOCK), for
# scripts/wire_rc_fit.py.
if { [catch {
  read_db $::env(WIRE_DB)
  set block [ord::get_db_block]
  set nets [get_nets -hierarchical *]
  set wired 0
  set channel [open $::env(WIRE_OUT).clock.txt w]
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      incr wired
    }
    if { [$net getSigType] eq "CLOCK" } {
      puts $channel [$net getName]
    }
  }
  close $channel
  if { $wired == 0 } {
    error "no net of [file tail $::env(WIRE_DB)] has a wire"
  }
  report_wire_length -net $nets -detailed_route -verbose -file $::env(WIRE_OUT).length.txt
  puts "wire_lengths: $wired nets with wires in [file tail $::env(WIRE_DB)]"
} message] } {
  puts "FAIL wire_lengths: $message"
  exit 1
}
