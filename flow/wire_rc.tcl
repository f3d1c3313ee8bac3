# Wire resistance and capacitance for every estimating session of both levels
#
# The values are nominal, fitted to the kit's extraction of routed databases
# (flow/wire_rc_values.tcl, written by scripts/wire_rc_fit.py). They replace
# the platform's setRC.tcl, whose Metal5 capacitance (0.086 fF/um) is about
# half what extraction gives there (0.161) and whose resistance is up to six
# times the extracted one. Long decode nets that global route lays on Metal5
# read 60 to 80% more load once routed than estimated on those values.
#
# Sign-off extracts at nominal and reads its SPEF with the capacitance 12%
# higher at the slow corner and 12% lower at the fast one (its C_UNIT), and
# the flow's routed extraction does the same (flow/eco_routed.tcl), so each
# corner gets the nominal capacitance scaled alike and the nominal
# resistance. A corner is known by its name (slow, fast, typ or one that
# holds those words); a session with one unnamed corner sets ::wire_rc_corner
# first. Source this file once the corners are defined and the technology is
# read.
source [file join [file dirname [info script]] wire_rc_values.tcl]

proc wire_rc_factor { name } {
  if { [regexp -nocase {slow} $name] } {
    return 1.12
  }
  if { [regexp -nocase {fast} $name] } {
    return 0.88
  }
  if { [regexp -nocase {typ} $name] } {
    return 1.0
  }
  if { [info exists ::wire_rc_corner] } {
    return [wire_rc_factor $::wire_rc_corner]
  }
  error "wire_rc.tcl: corner $name is neither slow, fast nor typ, and ::wire_rc_corner is not set"
}

proc wire_rc_apply {} {
  foreach corner [sta::scenes] {
    set factor [wire_rc_factor $corner]
    dict for {layer values} $::wire_rc_layers {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $corner
    }
    dict for {via resistance} $::wire_rc_vias {
      set_layer_rc -via $via -resistance $resistance -corner $corner
    }
    lassign $::wire_rc_signal resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $corner
    lassign $::wire_rc_clock resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $factor}] -corner $corner
  }
}

wire_rc_apply
