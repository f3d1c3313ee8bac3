# prp_corr, for writing the timing views that the top reads in both modes

# Core clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_mode and scan_en are left free, so that one view carries both the functional and the scan arcs
# (the chain outputs move only with scan_mode high), and the top's case analysis chooses between them.
# Drivers, loads and derates are left to the top, which applies its own to the view.

# Reset
set reset_sync_pins [get_pins *reset_sync*/sync_stage*_q*/RESET_B]
# The release of rst_core_n into the reset synchronizer keeps its 1.5 ns bound and no removal check, as
# in the functional constraints.
set_max_delay 1.5 -ignore_clock_latency -from [get_ports rst_core_n] -to $reset_sync_pins
set_false_path -hold -from [get_ports rst_core_n] -to $reset_sync_pins
# Scan-mode reset bypass
# The bypass gate joins rst_core_n and scan_mode, each through buffers only, and takes rst_core_n
# straight to every other flop's reset. The functional mode holds scan_mode low, so that arc is false
# there, and the shift mode times it inside the partition against the 20 ns budget of
# prp_corr_shift.sdc. Kept in the view, it became a 3.4 ns arc on rst_core_n that the top's 2.5 ns
# functional bound on its own wiring to this pin failed. A false path does not reach the view, so the
# gate's arc from its reset input is disabled here.
proc port_behind_buffers { pin } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if { $port ne "" } {
      return [get_full_name $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if { ![string match {sg13g2_buf_*} [get_property $cell ref_name]]
         && ![string match {sg13g2_dlygate*} [get_property $cell ref_name]] } {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}
set bypass_arcs 0
foreach cell [get_cells -hierarchical *reset_sync/*] {
  set sources [dict create]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    dict set sources [port_behind_buffers $pin] [get_property $pin lib_pin_name]
  }
  if { [dict exists $sources rst_core_n] && [dict exists $sources scan_mode] } {
    set_disable_timing -from [dict get $sources rst_core_n] \
      -to [get_property [get_pins -of_objects $cell -filter "direction == output"] lib_pin_name] $cell
    incr bypass_arcs
  }
}
if { $bypass_arcs != 1 } {
  error "scan-mode reset bypass: $bypass_arcs gates found, 1 expected"
}
