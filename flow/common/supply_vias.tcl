# Supply via stacks beside the router's last violations

# Every routing of the engine has left its last violations (M3 spacings) at the same spot, between the east
# tap macro's pins and the M5 straps 6 um west of them, where the straps drop a via stack (V2 to V4, with an M3
# landing pad) onto every M2 rail: a signal net from the macro's pins runs on M3 beside a pad and breaks the
# spacing rule to it, and routing the net again from new guides gave the same violation (engine-eco-12). The
# grid there is fed from both sides along each rail, by the straps 5.4 um apart, so one stack can go.
#
# remove_supply_stacks REPORT reads the router's DRC report and, for each violation between a supply net and a
# signal net on a routing layer, removes the supply net's via stack between the M2 rail and the M5 strap whose
# via or landing pad on that layer lies within 0.1 um of the marker. Rails, straps and the M1 to M2 via arrays
# stay. Returns the number of stacks removed and prints each; sign-off's drop analysis and LVS judge the grid.
proc remove_supply_stacks {report_path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round(0.1 * $dbu)}]
  set small [expr {round(1.0 * $dbu)}]
  set handle [open $report_path]
  set report [read $handle]
  close $handle
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set removed 0
  set seen [dict create]
  foreach {all type sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $report] {
    set supply {}
    set signal {}
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "supply_vias: net $name of $report_path not found" }
      if {[$net getSigType] in {POWER GROUND}} { lappend supply $net } else { lappend signal $net }
    }
    if {![llength $supply] || ![llength $signal]} continue
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set mx1 [expr {round($x1 * $dbu) - $near}]
    set my1 [expr {round($y1 * $dbu) - $near}]
    set mx2 [expr {round($x2 * $dbu) + $near}]
    set my2 [expr {round($y2 * $dbu) + $near}]
    foreach net $supply {
      # centres of the stack's vias and pads on the marker's layer, near the marker
      set centres {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMax] < $mx1 || [$box xMin] > $mx2 || [$box yMax] < $my1 || [$box yMin] > $my2} continue
          if {[$box xMax] - [$box xMin] > $small || [$box yMax] - [$box yMin] > $small} continue
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set on [expr {[[$via getBottomLayer] getName] eq $layer_name || [[$via getTopLayer] getName] eq $layer_name}]
          } else {
            set on [expr {[[$box getTechLayer] getName] eq $layer_name}]
          }
          if {$on} {
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      }
      foreach centre [lsort -unique $centres] {
        lassign $centre cx cy
        set key "[$net getName] $cx $cy"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        # every small via or pad of the stack between M2 and M5 at that centre
        set doomed {}
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box xMax] - [$box xMin] > $small || [$box yMax] - [$box yMin] > $small} continue
            set bx [expr {([$box xMin] + [$box xMax]) / 2}]
            set by [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($bx - $cx) > $near || abs($by - $cy) > $near} continue
            if {[$box isVia]} {
              set via [$box getBlockVia]
              if {$via eq "NULL"} { set via [$box getTechVia] }
              set low [[$via getBottomLayer] getRoutingLevel]
              set high [[$via getTopLayer] getRoutingLevel]
            } else {
              set low [[$box getTechLayer] getRoutingLevel]
              set high $low
            }
            if {$low >= 2 && $high <= 5 && !($low == 2 && $high == 2)} { lappend doomed $box }
          }
        }
        if {![llength $doomed]} continue
        foreach box $doomed { odb::dbSBox_destroy $box }
        incr removed
        puts [format "supply_vias: %s stack at (%.3f, %.3f) um removed (%d shapes), beside %s (%s on %s)" \
          [$net getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $doomed] \
          [[lindex $signal 0] getName] $type $layer_name]
      }
    }
  }
  return $removed
}
