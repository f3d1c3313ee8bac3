# Facts for the exception proof of one level and mode, read by scripts/exception_proof

foreach liberty $::env(PROOF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PROOF_NETLIST)
link_design $::env(PROOF_TOP)
set blocks $::env(PROOF_BLOCKS)
set cell_library [get_name [lindex [get_libs *] 0]]

proc names { objects } {
  lmap object $objects { get_full_name $object }
}

# Exception recording
# Each exception command and set_input_delay is wrapped, so that we keep the objects that the SDC's own
# queries returned under its own case analysis, and then the command runs as usual. The wrappers avoid
# {*} because OpenSTA reads the calling frames back as lists to find the SDC line.
set exceptions {}
set input_clocks [dict create]

proc record_exception { command arguments } {
  global exceptions
  set record [dict create command $command flags {} value {} from {} to {} from_given 0 to_given 0 other {}]
  while { [llength $arguments] > 0 } {
    set arguments [lassign $arguments word]
    switch -glob -- $word {
      -from -
      -to {
        set arguments [lassign $arguments objects]
        dict set record [string range $word 1 end]_given 1
        dict set record [string range $word 1 end] [concat [dict get $record [string range $word 1 end]] $objects]
      }
      -setup -
      -hold -
      -rise -
      -fall -
      -start -
      -end -
      -ignore_clock_latency {
        dict lappend record flags $word
      }
      -comment {
        set arguments [lrange $arguments 1 end]
      }
      -* {
        dict lappend record other $word
      }
      default {
        dict set record value $word
      }
    }
  }
  lappend exceptions $record
}

proc record_input_delay { arguments } {
  global input_clocks
  set clock ""
  set index [lsearch -exact $arguments -clock]
  if { $index >= 0 } {
    set clock [lindex $arguments [expr {$index + 1}]]
    if { ![catch { sta::object_type $clock } type] && $type eq "Clock" } {
      set clock [get_name $clock]
    }
  }
  foreach port [lindex $arguments end] {
    dict lappend input_clocks [get_full_name $port] $clock
  }
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command original_$command
  proc $command { args } "record_exception $command \$args\nuplevel 1 \[linsert \$args 0 original_$command\]"
}
rename set_input_delay original_set_input_delay
proc set_input_delay { args } {
  record_input_delay $args
  uplevel 1 [linsert $args 0 original_set_input_delay]
}

read_sdc $::env(PROOF_SDC)

# Timing roles of a library cell's pins
set roles_cache [dict create]
proc cell_roles { lib_cell } {
  global roles_cache
  set name [get_name $lib_cell]
  if { ![dict exists $roles_cache $name] } {
    set roles [dict create checked {} clear {} clock {} register 0 latch 0]
    foreach arc_set [$lib_cell timing_arc_sets] {
      # Clock tree arcs of a block's timing view have no from pin
      if { [$arc_set from] eq "NULL" } {
        continue
      }
      set from [get_name [$arc_set from]]
      set to [get_name [$arc_set to]]
      switch -- [$arc_set role] {
        "setup" { dict lappend roles checked $to $from }
        "Reg Set/Clr" { dict lappend roles clear $from }
        "Reg Clk to Q" { dict lappend roles clock $from; dict set roles register 1 }
        "Latch En to Q" { dict lappend roles clock $from; dict set roles latch 1 }
        "Latch D to Q" { dict set roles latch 1 }
      }
    }
    dict set roles_cache $name $roles
  }
  return [dict get $roles_cache $name]
}

# What a pin is to the argument: data, clear, clock, latch, gate, block, macro, logic or port
proc pin_kind { pin } {
  global blocks cell_library
  if { [$pin is_top_level_port] } {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set lib_cell [$inst liberty_cell]
  if { $lib_cell eq "NULL" } {
    return unknown
  }
  if { [get_name $lib_cell] in $blocks } {
    return block
  }
  if { [get_name [$lib_cell liberty_library]] ne $cell_library } {
    return macro
  }
  set roles [cell_roles $lib_cell]
  set port [get_name [$pin liberty_port]]
  if { $port in [dict get $roles clear] } {
    return clear
  }
  if { $port in [dict get $roles clock] } {
    return clock
  }
  if { [dict get $roles latch] } {
    return latch
  }
  if { [dict exists $roles checked $port] } {
    return [expr {[dict get $roles register] ? "data" : "gate"}]
  }
  if { [llength [dict keys [dict get $roles checked]]] == 0 && ![dict get $roles register] } {
    return logic
  }
  return unknown
}

# Pin values of one instance: the pin under proof, its clock, the clear, outputs by function, and the
# case-analysis value of every other input (0, 1 or X)
proc pin_values { inst focus_port } {
  set lib_cell [$inst liberty_cell]
  set roles [cell_roles $lib_cell]
  set values {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    set port [get_name $lib_pin]
    set direction [get_property $lib_pin direction]
    if { $direction eq "internal" } {
      continue
    }
    if { $direction eq "output" } {
      set function [$lib_pin function]
      lappend values "$port=out:[expr {$function eq {} ? {none} : $function}]"
    } elseif { $port eq $focus_port } {
      lappend values "$port=focus"
    } elseif { $port in [dict get $roles clock] } {
      lappend values "$port=clock"
    } elseif { $port in [dict get $roles clear] } {
      lappend values "$port=clear"
    } else {
      set pin [$inst find_pin $port]
      set value [expr {$pin eq "NULL" ? "X" : [sta::pin_sim_logic_value $pin]}]
      if { $value ni {0 1} } {
        set value X
      }
      lappend values "$port=$value"
    }
  }
  return [join $values ,]
}

proc is_buffer { inst } {
  set lib_cell [$inst liberty_cell]
  set inputs {}
  set outputs {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    switch -- [get_property $lib_pin direction] {
      input { lappend inputs [get_name $lib_pin] }
      output { lappend outputs $lib_pin }
    }
  }
  return [expr {[llength $inputs] == 1 && [llength $outputs] == 1
                && [[lindex $outputs 0] function] eq [lindex $inputs 0]}]
}

# Driver of a pin through buffers: the port or instance pin at the end, and the buffers passed
proc driver_through_buffers { pin } {
  set buffers 0
  while { 1 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return [list none $buffers]
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $ports] + [llength $drivers] != 1 } {
      return [list none $buffers]
    }
    if { [llength $ports] == 1 } {
      return [list [sta::get_port_pin $ports] $buffers]
    }
    set inst [get_cells -of_objects $drivers]
    if { ![is_buffer $inst] } {
      return [list $drivers $buffers]
    }
    incr buffers
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
}

proc clock_names { pin } {
  lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc instance_clock_pins { inst } {
  set roles [cell_roles [$inst liberty_cell]]
  set pins {}
  foreach port [lsort -unique [dict get $roles clock]] {
    lappend pins [$inst find_pin $port]
  }
  return $pins
}

# Mode
puts "proof clocks [llength [all_clocks]] [lsort [lmap clock [all_clocks] { get_name $clock }]]"
foreach port [all_inputs] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if { $value in {0 1} } {
    puts "proof constant [get_full_name $port] $value"
  }
}

# Bounds that set_max_delay puts on each pin, for the release spread of a reset synchronizer
set bounds [dict create]
foreach record $exceptions {
  if { [dict get $record command] eq "set_max_delay" } {
    foreach object [dict get $record to] {
      dict lappend bounds [get_full_name $object] [dict get $record value]
    }
  }
}

# Endpoints of every exception
set done [dict create]
set reset_ports {}
set index 0
foreach record $exceptions {
  incr index
  set to [dict get $record to]
  set from_count [expr {[dict get $record from_given] ? [llength [dict get $record from]] : "none"}]
  set to_count [expr {[dict get $record to_given] ? [llength $to] : "none"}]
  puts "proof exception $index [dict get $record command] flags=[join [dict get $record flags] ,] value=[dict get $record value]\
        from=$from_count to=$to_count other=[join [dict get $record other] ,]"
  set from_names {}
  foreach object [dict get $record from] {
    switch -- [sta::object_type $object] {
      Port {
        lappend reset_ports $object
        lappend from_names [get_full_name $object]
        puts "proof from $index [get_full_name $object]"
      }
      Pin {
        lappend from_names [get_full_name $object]
      }
      default {
        puts "proof unhandled $index [get_name $object] [sta::object_type $object]"
      }
    }
  }
  set from_names [lsort -unique $from_names]
  foreach object $to {
    set type [sta::object_type $object]
    if { $type ne "Pin" } {
      puts "proof unhandled $index [get_full_name $object] $type"
      continue
    }
    set pin $object
    set pin_name [get_full_name $pin]
    set kind [pin_kind $pin]
    set key "$pin_name $from_names"

    switch -- $kind {
      data {
        if { ![dict exists $done $key] } {
          set inst [get_cells -of_objects $pin]
          set port [get_name [$pin liberty_port]]
          set clock_pin [$inst find_pin [dict get [cell_roles [$inst liberty_cell]] checked $port]]
          set end_clocks [clock_names $clock_pin]
          set start_clocks {}
          set starts 0
          foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs timing] {
            set start_name [get_full_name $start]
            if { [llength $from_names] > 0 && $start_name ni $from_names } {
              continue
            }
            incr starts
            if { [$start is_top_level_port] } {
              if { [dict exists $input_clocks $start_name] } {
                lappend start_clocks {*}[dict get $input_clocks $start_name]
              }
            } else {
              lappend start_clocks {*}[clock_names $start]
            }
          }
          set common {}
          foreach clock [lsort -unique $start_clocks] {
            if { $clock in $end_clocks } {
              lappend common $clock
            }
          }
          if { $starts == 0 } {
            set where nopath
          } elseif { [llength $common] > 0 } {
            set where inside:[join $common ,]
          } else {
            set where between
          }
          dict set done $key "$where [get_name [$inst liberty_cell]] [pin_values $inst $port]"
        }
        puts "proof data $index $pin_name [dict get $done $key]"
      }
      clear {
        set inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $inst]
        if { ![dict exists $done $inst_name] } {
          dict set done $inst_name 1
          set lib_cell [$inst liberty_cell]
          set port [get_name [$pin liberty_port]]
          puts "proof register $inst_name [get_name $lib_cell] [pin_values $inst $port]"

          # Clear source
          lassign [driver_through_buffers $pin] source buffers
          set source_name [expr {$source eq "none" ? "none" : [get_full_name $source]}]
          set source_kind [expr {$source eq "none" ? "none" : ([$source is_top_level_port] ? "port" : "pin")}]
          puts "proof clear $inst_name $source_kind $source_name $buffers"

          # Data pins fed by another register through buffers
          foreach data_port [dict keys [dict get [cell_roles $lib_cell] checked]] {
            lassign [driver_through_buffers [$inst find_pin $data_port]] source buffers
            if { $source eq "none" || [$source is_top_level_port] } {
              continue
            }
            set driver [get_cells -of_objects $source]
            if { [dict get [cell_roles [$driver liberty_cell]] register] } {
              puts "proof feed $inst_name $data_port [get_full_name $driver] [get_name [$source liberty_port]] $buffers"
            }
          }

          # Clock period and the tightest bound on the clear
          set periods {}
          foreach clock_pin [instance_clock_pins $inst] {
            foreach clock [get_property $clock_pin clocks] {
              lappend periods [get_property $clock period]
            }
          }
          set period [expr {[llength $periods] > 0 ? [tcl::mathfunc::min {*}$periods] : "none"}]
          set bound [expr {[dict exists $bounds $pin_name] ? [tcl::mathfunc::min {*}[dict get $bounds $pin_name]] : "none"}]
          puts "proof timing $inst_name period=$period bound=$bound"
        }
        puts "proof reset $index $pin_name $inst_name"
      }
      block {
        set inst [get_cells -of_objects $pin]
        lassign [driver_through_buffers $pin] source buffers
        set source_name [expr {$source eq "none" ? "none" : [get_full_name $source]}]
        set source_kind [expr {$source eq "none" ? "none" : ([$source is_top_level_port] ? "port" : "pin")}]
        set constants {}
        foreach block_pin [get_pins -of_objects $inst -filter "direction == input"] {
          set value [sta::pin_sim_logic_value $block_pin]
          if { $value in {0 1} } {
            lappend constants "[get_name [$block_pin liberty_port]]=$value"
          }
        }
        puts "proof block $index $pin_name [get_name [$inst liberty_cell]] [get_name [$pin liberty_port]] $source_kind $source_name $buffers [join $constants ,]"
      }
      default {
        puts "proof unhandled $index $pin_name $kind"
      }
    }
  }
}

# Registers whose state reaches a clear pin under case analysis
set clear_pins {}
foreach inst [get_cells -hierarchical *] {
  set lib_cell [$inst liberty_cell]
  if { $lib_cell eq "NULL" } {
    continue
  }
  foreach port [lsort -unique [dict get [cell_roles $lib_cell] clear]] {
    lappend clear_pins [$inst find_pin $port]
  }
}
set sources [dict create port 0 constant 0 register 0 other 0]
if { [llength $clear_pins] == 0 } {
  set clear_pins_fanin {}
} else {
  set clear_pins_fanin [get_fanin -to $clear_pins -flat -startpoints_only -trace_arcs timing]
}
# A clear pin on a tie cell (a flop without reset) is its own startpoint, with a constant value
foreach start $clear_pins_fanin {
  if { [$start is_top_level_port] } {
    dict incr sources port
  } elseif { [sta::pin_sim_logic_value $start] in {0 1} } {
    dict incr sources constant
  } else {
    set kind [expr {[pin_kind $start] eq "clock" ? "register" : "other"}]
    dict incr sources $kind
    puts "proof clear_source $kind [get_full_name $start]"
  }
}
puts "proof clear_sources pins=[llength $clear_pins] [join [lmap {kind count} $sources { string cat $kind = $count }]]"

# Reset ports: every endpoint that each reaches, against the pins that its own exceptions name. A logic
# pin where the trace stops is an input that case analysis has cut off, such as a bypass multiplexer's.
foreach port [lsort -unique $reset_ports] {
  set port_name [get_full_name $port]
  set excepted {}
  foreach record $exceptions {
    if { $port_name in [names [dict get $record from]] } {
      lappend excepted {*}[names [dict get $record to]]
    }
  }
  set counts [dict create excepted 0 logic 0 other 0]
  foreach end [get_fanout -from [sta::get_port_pin $port] -flat -endpoints_only -trace_arcs timing] {
    set end_name [get_full_name $end]
    if { $end_name in $excepted } {
      dict incr counts excepted
    } elseif { [pin_kind $end] eq "logic" } {
      dict incr counts logic
    } else {
      dict incr counts other
    }
  }
  puts "proof port $port_name excepted=[dict get $counts excepted] logic=[dict get $counts logic] other=[dict get $counts other]"
}

puts "proof end"
