# deliberate test bug
# ============================================================================
# bypass_clock_gates.tcl
# Database whose flops take the clock around their gates
# ============================================================================

# Every load of a clock gate's output moves to the gate's own clock input,
# so no flop is behind a gate and the cell mix check must reject it.

read_db $::env(FAULT_DB)

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
    continue
  }
  foreach load [$gated_net getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $clock_net
    }
  }
}

write_db $::env(FAULT_OUT)
