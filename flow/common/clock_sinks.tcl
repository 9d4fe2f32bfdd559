# Clock sinks far from their tree buffer

# Give the registers of each tree net that stand more than distance um from the net's driver a buffer of their
# own at their centre. Return the number of pins so moved.
proc buffer_far_sinks {distance buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups 0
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
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance * $dbu} { lappend far [list $iterm $x $y] }
    }
    if {![llength $far]} continue
    set pins [lmap entry $far { string cat [[[lindex $entry 0] getInst] getName] / [[[lindex $entry 0] getMTerm] getName] }]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / double([llength $far]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $far { lindex $entry 2 }]] / double([llength $far]) / $dbu}]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name [$net getName]_far_buffer -net_name [$net getName]_far_net
    incr groups
    incr moved [llength $far]
  }
  puts "Far tree sinks: $moved pins on $groups nets given a buffer of their own"
  return $moved
}
