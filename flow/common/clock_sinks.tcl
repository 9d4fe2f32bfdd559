# Clock sinks far from their tree buffer

# Give the registers of each tree net that stand more than distance um from the net's driver buffers of their
# own, one for each group of them that lies within group um of the group's first register (Manhattan), placed at
# the group's centre. One buffer for all far registers of a net stood 43.8 um from one of them in the engine
# (slot[51]) and left leaves 119 and 155 um apart at the top. Return the number of pins so moved.
proc buffer_far_sinks {distance buffer {group 10.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups 0
  set nets 0
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance * $dbu} {
        lappend far [list [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] $x $y]
      }
    }
    if {![llength $far]} continue
    # groups by place, farthest register from the driver first
    set far [lsort -real -decreasing -index 3 [lmap entry $far {
      lassign $entry pin x y
      list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    set index 0
    incr nets
    while {[llength $far]} {
      lassign [lindex $far 0] pin seed_x seed_y
      set members {}
      set rest {}
      foreach entry $far {
        lassign $entry pin x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group * $dbu} { lappend members $entry } else { lappend rest $entry }
      }
      set far $rest
      set pins [lmap entry $members { lindex $entry 0 }]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / double([llength $members]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / double([llength $members]) / $dbu}]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name [$net getName]_far_buffer_$index -net_name [$net getName]_far_net_$index
      incr index
      incr groups
      incr moved [llength $members]
    }
  }
  puts "Far tree sinks: $moved pins on $nets nets given $groups buffers of their own, by groups within $group um"
  return $moved
}
