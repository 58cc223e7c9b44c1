# ============================================================================
# scan_swap.tcl
# Replace plain flops by scan flops
# ============================================================================

# The platform's scan_replace fails on ASAP7, so each DFFHQN flop is rebuilt
# as the SDFH flop of the same drive and flavour, keeping its name. SDFH has
# only QN, like DFFHQN, so the function is unchanged. Scan inputs are left
# open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# flops kept out of scan
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

# swap
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set keep_out 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep_out 1
    }
  }
  if {$keep_out} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# flops that stay plain
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}

puts "Scan swap: $swapped flops replaced, $kept kept out by SCAN_EXCLUDE, $plain plain flops left"
