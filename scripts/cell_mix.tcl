# ============================================================================
# cell_mix.tcl
# Clock-gating share and SLVT share of a database
# ============================================================================

# Run by openroad on a database. MIX_DB names it; MIX_MIN_GATED_PCT and
# MIX_MAX_SLVT_PCT are the specification's limits. Exits 1 on a miss.

read_db $::env(MIX_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

proc is_physical {master} {
  set name [$master getName]
  return [expr {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] ||
                [string match "DECAP*" $name] || [$master getType] eq "BLOCK"}]
}

proc is_clock_gate {master} {
  return [string match "ICG*" [$master getName]]
}

proc is_flop {master} {
  set name [$master getName]
  return [expr {[string match "DFF*" $name] || [string match "SDF*" $name]}]
}

# Buffers and inverters pass a clock on unchanged.
proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match "BUF*" $name] || [string match "INV*" $name] ||
                [string match "HB*" $name]}]
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  incr cells
  if {[string match "*_SL" [$master getName]]} {
    incr slvt
  }
}

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# A flop is gated when its clock pin traces back through repeaters to an
# ICG output.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "port"
    }
    set master [[$driver getInst] getMaster]
    if {[is_clock_gate $master]} {
      return "gate"
    }
    if {![is_repeater $master]} {
      return "logic"
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return "deep"
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  incr flops
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      if {[clock_source $iterm] eq "gate"} {
        incr gated
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures 0
if {$cells == 0 || $flops == 0} {
  puts "FAIL  no cells or no flops in $::env(MIX_DB)"
  exit 1
}

set slvt_pct  [expr {100.0 * $slvt / $cells}]
set gated_pct [expr {100.0 * $gated / $flops}]

if {$slvt_pct <= $::env(MIX_MAX_SLVT_PCT)} {
  puts [format "ok    SLVT %d of %d cells, %.1f%% (at most %s%%)" $slvt $cells $slvt_pct $::env(MIX_MAX_SLVT_PCT)]
} else {
  puts [format "FAIL  SLVT %d of %d cells, %.1f%% (at most %s%%)" $slvt $cells $slvt_pct $::env(MIX_MAX_SLVT_PCT)]
  incr failures
}

if {$gated_pct >= $::env(MIX_MIN_GATED_PCT)} {
  puts [format "ok    %d of %d flops behind a clock gate, %.1f%% (at least %s%%)" $gated $flops $gated_pct $::env(MIX_MIN_GATED_PCT)]
} else {
  puts [format "FAIL  %d of %d flops behind a clock gate, %.1f%% (at least %s%%)" $gated $flops $gated_pct $::env(MIX_MIN_GATED_PCT)]
  incr failures
}

exit [expr {$failures > 0}]
