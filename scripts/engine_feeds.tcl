# Engine supply feeds from the top's grid

# Reads the top's floorplan database TDFE_ODB and writes the sources.VDD and sources.VSS lines to TDFE_OUT for
# signoff/tdfe_engine.toml, one point at each V6 via by which the top's M7 straps land on u_engine0's M6 supply
# pins, in the engine's own coordinates.
read_db $::env(TDFE_ODB)
set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set engine [$block findInst u_engine0]
if {$engine eq "NULL"} { error "engine_feeds: no u_engine0" }
if {[$engine getOrient] ne "R0"} { error "engine_feeds: u_engine0 is placed [$engine getOrient], not R0" }
lassign [$engine getLocation] origin_x origin_y
set outline [$engine getBBox]

foreach net {VDD VSS} {
  # the engine's own M6 shapes of the net, in its coordinates
  set mterm [[$engine getMaster] findMTerm $net]
  if {$mterm eq "NULL"} { error "engine_feeds: the engine has no $net pin" }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {![llength $shapes]} { error "engine_feeds: no M6 shape on the engine's $net pin" }
  set points {}
  set beside 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} continue
      # a via inside the outline but off the engine's own pin lands on one of the top's straps: not a feed
      set local_x [expr {$x - $origin_x}]
      set local_y [expr {$y - $origin_y}]
      set on_pin 0
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$local_x >= $x0 && $local_x <= $x1 && $local_y >= $y0 && $local_y <= $y1} { set on_pin 1; break }
      }
      if {!$on_pin} { incr beside; continue }
      lappend points [list [um $local_x] [um $local_y]]
    }
  }
  set points [lsort -unique -dictionary [lmap point $points { format {["M6", %.3f, %.3f]} {*}$point }]]
  if {![llength $points]} { error "engine_feeds: no V6 via of $net over u_engine0" }
  puts "engine_feeds: $net: [llength $points] feeds, $beside vias inside the outline off the engine's pin left out"
  set feeds($net) $points
}

# TOML lines, six points a line
set out [open $::env(TDFE_OUT) w]
puts $out [format "# written by scripts/engine_feeds.tcl: %d VDD and %d VSS feeds" [llength $feeds(VDD)] [llength $feeds(VSS)]]
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  set items $feeds($net)
  for {set i 0} {$i < [llength $items]} {incr i 6} {
    set line [join [lrange $items $i [expr {$i + 5}]] ", "]
    puts $out "  $line[expr {$i + 6 < [llength $items] ? "," : ""}]"
  }
  puts $out "\]"
}
close $out
