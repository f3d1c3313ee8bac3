# Netlists, abstract and pin list of one level from its routed database
if { ![file exists $::env(HANDOFF_DB)] } {
  puts "FAIL missing $::env(HANDOFF_DB)"
  exit 1
}
read_db $::env(HANDOFF_DB)
set output $::env(HANDOFF_OUTPUT)

switch $::env(HANDOFF_WRITE) {
  verilog {
    write_verilog $output
  }
  verilog_pg {
    write_verilog -include_pwr_gnd $output
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
  pins {
    # Outline and every pin shape, in microns, for the abstract's check
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set file [open $output w]
    puts $file [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    foreach term [$block getBTerms] {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          puts $file [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$term getName] [$term getIoType] [$term getSigType] \
            [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    close $file
  }
  default {
    puts "FAIL unknown output kind $::env(HANDOFF_WRITE)"
    exit 1
  }
}
