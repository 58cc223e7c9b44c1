# ============================================================================
# clock_split.tcl
# Distant flops of a clock leaf behind buffers of their own
# ============================================================================

# Leaves of the gated trees that reach flops far apart, or across the
# spine's macro columns, where only M6 crosses a column, gave their flops
# clock slew up to 395 ps at TT against the 60 ps limit (core_signoff_2,
# runs/core_eco_1.rst); the leaf buffers were BUFx24 already, so the slew
# came from the wire. split_clock_leaves takes flop clock pins (odb
# iterms), groups them by leaf net and then by place, halving each group
# along its longer side until it is at most EXTENT um on a side, and puts
# each group behind a buffer at its centre. The leaf keeps its other sinks
# and drives the new buffers. The new nets are clock nets, named
# PREFIX_<n>, with their buffers.

proc split_clock_leaves {iterms extent buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set split_extent [expr {$extent * $dbu}]

  set sinks_of [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    dict lappend sinks_of [[$iterm getNet] getName] \
      [list $x $y [get_pins [$iterm getName]]]
  }

  set buffers 0
  set moved 0
  dict for {net_name sinks} $sinks_of {
    set groups [list $sinks]
    set done {}
    while {[llength $groups] > 0} {
      set group  [lindex $groups 0]
      set groups [lrange $groups 1 end]
      set xs [lmap sink $group {lindex $sink 0}]
      set ys [lmap sink $group {lindex $sink 1}]
      set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] == 1 || max($width, $height) <= $split_extent} {
        lappend done $group
        continue
      }
      set group [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $group]
      set half  [expr {[llength $group] / 2}]
      lappend groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }

    foreach group $done {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
      set name ${prefix}_$buffers
      insert_buffer -buffer_cell $buffer_cell -load_pins [lmap sink $group {lindex $sink 2}] \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr buffers
      incr moved [llength $group]
    }
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "Clock leaves: $moved flop clock pins on [dict size $sinks_of] leaves moved behind $buffers buffers"
  return $buffers
}
