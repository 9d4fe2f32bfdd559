# Kit update: banned cell swap

foreach name {TDFE_ECO_INPUT TDFE_ECO_OUTPUT TDFE_BANNED TDFE_ECO_REPORT FILL_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "swap: FAIL: $name is not set"
    exit 1
  }
}

proc fail {message} {
  puts "swap: FAIL: $message"
  exit 1
}

# Return a master's pins as name, type and shapes, for comparing two masters.
proc pin_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  return [lsort -index 0 $pins]
}

proc place_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient]]
}

# read the banned list
set replacement [dict create]
set in [open $::env(TDFE_BANNED)]
foreach line [split [read $in] \n] {
  set fields [regsub {#.*$} $line ""]
  if {[llength $fields] == 0} continue
  if {[llength $fields] < 2} { fail "$::env(TDFE_BANNED): '$line' names no replacement" }
  dict set replacement [lindex $fields 0] [lindex $fields 1]
}
close $in
if {[dict size $replacement] == 0} { fail "$::env(TDFE_BANNED) lists no cell" }
puts "swap: [dict size $replacement] banned cells in $::env(TDFE_BANNED)"

read_db $::env(TDFE_ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count banned instances by master
set banned_insts {}
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $replacement $master]} {
    lappend banned_insts $inst
    dict incr by_master $master
  }
}
puts "swap: [llength $banned_insts] banned instances in [file tail $::env(TDFE_ECO_INPUT)]"
dict for {master count} $by_master {
  puts "swap:   $master $count"
}

# Leave a database with no banned instance as it is, fill included.
if {[llength $banned_insts] == 0} {
  write_db $::env(TDFE_ECO_OUTPUT)
  set out [open $::env(TDFE_ECO_REPORT) w]
  puts $out "input [file normalize $::env(TDFE_ECO_INPUT)]"
  puts $out "output [file normalize $::env(TDFE_ECO_OUTPUT)]"
  foreach key {banned_instances_before banned_instances_after cells_swapped cells_moved other_cells_moved
               area_added_um2 fill_removed fill_placed nets_to_reroute} {
    puts $out "$key 0"
  }
  close $out
  if {[info exists ::env(TDFE_ECO_NETS)] && $::env(TDFE_ECO_NETS) ne ""} { close [open $::env(TDFE_ECO_NETS) w] }
  puts "swap: nothing to swap, wrote $::env(TDFE_ECO_OUTPUT) unchanged"
  exit 0
}

# check each replacement against its banned master
set twins [dict create]
dict for {master count} $by_master {
  set old [$db findMaster $master]
  set new [$db findMaster [dict get $replacement $master]]
  if {$new eq "NULL"} { fail "[dict get $replacement $master], the replacement of $master, is not in the database's libraries" }
  set old_pins [lmap pin [pin_shapes $old] { lrange $pin 0 2 }]
  set new_pins [lmap pin [pin_shapes $new] { lrange $pin 0 2 }]
  if {$old_pins ne $new_pins} { fail "[$new getName] does not have the pins of $master" }
  if {[$new getHeight] != [$old getHeight]} { fail "[$new getName] is not as tall as $master" }
  dict set twins $master [list $new [expr {[pin_shapes $new] eq [pin_shapes $old]}]]
}

# record every cell's place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [place_of $inst]
}

# remove fill
set count_before [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$count_before - [llength [$block getInsts]]}]
puts "swap: $fill_removed fill cells removed"

# lock every unchanged cell
# A swapped cell that the flow had fixed is freed for the legalization and fixed again after it, because a wider
# replacement may have to move.
set swapped_names [dict create]
set fixed {}
foreach inst $banned_insts {
  dict set swapped_names [$inst getName] 1
  if {[$inst getPlacementStatus] ne "PLACED"} {
    lappend fixed [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus PLACED
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $swapped_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "swap: [llength $locked] unchanged cells locked"

# swap banned masters
set area_added 0
set swaps [dict create]
set reroute [dict create]
foreach inst $banned_insts {
  set old [$inst getMaster]
  lassign [dict get $twins [$old getName]] new same_shapes
  if {![$inst swapMaster $new]} { fail "swapMaster refused [$inst getName] ([$old getName] to [$new getName])" }
  set area_added [expr {$area_added + double([$new getWidth] - [$old getWidth]) * [$new getHeight] / $dbu / $dbu}]
  dict incr swaps "[$old getName] [$new getName]"
  # Pins drawn differently leave the old wires off the new pins.
  if {!$same_shapes} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] 1 }
    }
  }
}

# legalize the swapped cells alone
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $fixed {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# count moved cells
set moved_swapped 0
set moved_other {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] eq [place_of $inst]} continue
  if {[dict exists $swapped_names $name]} {
    incr moved_swapped
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] 1 }
    }
  } else {
    lappend moved_other $name
  }
}
puts "swap: $moved_swapped of [llength $banned_insts] swapped cells moved, [llength $moved_other] other cells moved"
if {[llength $moved_other]} { fail "cells that were not swapped moved: [lrange $moved_other 0 9]" }

# check that no banned instance remains
set remaining 0
foreach inst [$block getInsts] {
  if {[dict exists $replacement [[$inst getMaster] getName]]} { incr remaining }
}
if {$remaining} { fail "$remaining banned instances remain" }

# refill and connect supplies
set count_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set fill_added [expr {[llength [$block getInsts]] - $count_before}]
global_connect
check_placement -verbose
puts "swap: $fill_added fill cells placed"

write_db $::env(TDFE_ECO_OUTPUT)

# write the report
set out [open $::env(TDFE_ECO_REPORT) w]
puts $out "input [file normalize $::env(TDFE_ECO_INPUT)]"
puts $out "output [file normalize $::env(TDFE_ECO_OUTPUT)]"
puts $out "banned_instances_before [llength $banned_insts]"
puts $out "banned_instances_after $remaining"
dict for {pair count} $swaps {
  puts $out "swapped [lindex $pair 0] [lindex $pair 1] $count"
}
puts $out "cells_swapped [llength $banned_insts]"
puts $out "cells_moved $moved_swapped"
puts $out "other_cells_moved [llength $moved_other]"
puts $out "area_added_um2 [format %.5f $area_added]"
puts $out "fill_removed $fill_removed"
puts $out "fill_placed $fill_added"
puts $out "nets_to_reroute [dict size $reroute]"
close $out
if {[info exists ::env(TDFE_ECO_NETS)] && $::env(TDFE_ECO_NETS) ne ""} {
  set out [open $::env(TDFE_ECO_NETS) w]
  foreach name [lsort [dict keys $reroute]] { puts $out $name }
  close $out
}
puts "swap: [llength $banned_insts] cells swapped, $moved_swapped moved, [format %.5f $area_added] um2 added,\
  [dict size $reroute] nets to route again"
puts "swap: wrote $::env(TDFE_ECO_OUTPUT) and $::env(TDFE_ECO_REPORT)"
