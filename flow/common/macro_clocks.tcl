# Macro clock pins on the register tree

# Disconnect the clock pins of the macros whose masters match, and remember their nets, so that the tree
# builder sees registers and partitions only.
proc detach_macro_clocks {masters} {
  set ::macro_clock_pins {}
  foreach master $masters {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $master"] {
      foreach pin [get_pins -quiet -of_objects $cell] {
        if {![sta::is_clock $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "Detached [llength $::macro_clock_pins] macro clock pins"
}

# Nets below root that feed register clock pins, through the tree's buffers and inverters only.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# Connect each macro clock pin to the leaf of its old tree whose driver is nearest, or with levels_up 1 to the net
# that drives that leaf's buffer, so that the macro's own buffer (below) takes the place of the leaf buffer and the
# macro is clocked about one buffer stage earlier than the registers of that leaf.
proc attach_macro_clocks {{levels_up 0}} {
  set block [ord::get_db_block]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [$block findNet $net_name]] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        set distance 1e12
      } else {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    for {set level 0} {$level < $levels_up} {incr level} {
      set driver [$best getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set best [$input getNet] }
      }
    }
    $iterm connect $best
    puts "Clock of $inst_name/$pin_name on [$best getName]"
  }
  # Each macro clock pin loads 25 fF, against under 1 fF for a register's. On the engine's fourth routing two
  # register files shared a BUFx8 leaf with 9 registers, whose clock pins then saw 100.9 ps of slew at TT (at
  # most 60), so each macro pin gets a buffer of its own beside it.
  # insert_buffer needs the parasitics estimated in the new state (else EST-0104).
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
    set label [string map {/ _ [ _ ] _ . _} $inst_name]_$pin_name
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list $inst_name/$pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${label}_clock_buffer -net_name ${label}_clock
  }
  puts "Buffered [llength $::macro_clock_pins] macro clock pins"
}
