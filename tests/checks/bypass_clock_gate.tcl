# Copy of the partition's database with its root clock gate bypassed, so that
# its registers are clocked in idle: IN_DB=... OUT_DB=... openroad -exit tests/checks/bypass_clock_gate.tcl
read_db $::env(IN_DB)
set gate [[ord::get_db_block] findInst u_clock_gate/u_cell]
set gated [[$gate findITerm GCLK] getNet]
set clock [[$gate findITerm CLK] getNet]
set moved 0
foreach iterm [$gated getITerms] {
  if { [$iterm getInst] ne $gate } {
    $iterm disconnect
    $iterm connect $clock
    incr moved
  }
}
puts "$moved clock pins moved ahead of the gate"
write_db $::env(OUT_DB)
