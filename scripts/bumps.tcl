# Flip-chip bump map of the top

# Reads the top's floorplan database TDFE_ODB and writes the sources.VDD and sources.VSS lines to TDFE_OUT for
# signoff/tdfe.toml. The grid repeats with the engines: five columns to an engine pitch, one of them over each
# engine's centre, and rows 43.2 um apart through the engines' centre line. VDD and VSS alternate like a
# checkerboard. Each bump's 16 um pad feeds the M9 straps of its net that it covers.
read_db $::env(TDFE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# engine centres, west to east
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tdfe_engine"} continue
  set box [$inst getBBox]
  lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set centres [lsort -real -index 0 $centres]
if {[llength $centres] != 4} { error "bumps: expected 4 engines, found [llength $centres]" }
set pitch [expr {([lindex $centres 3 0] - [lindex $centres 0 0]) / 3.0}]
set column_pitch [expr {$pitch / 5.0}]
set row_pitch 43.2
lassign [lindex $centres 0] first_x first_y

# M9 strap centres of each net
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]] \
        [um [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  if {![llength $straps($net)]} { error "bumps: no M9 strap on $net" }
}

# Return the centre of the strap of a net nearest to x that runs through y.
proc nearest_strap {net x y} {
  set best ""
  foreach strap $::straps($net) {
    lassign $strap centre bottom top
    if {$y < $bottom || $y > $top} continue
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
  }
  if {$best eq ""} { error "bumps: no $net strap crosses y = $y" }
  return $best
}

# Return the centres of the straps of a net that lie wholly under a bump's pad at x, y, at least the nearest.
proc pad_straps {net x y} {
  set found {}
  foreach strap $::straps($net) {
    lassign $strap centre bottom top width
    if {$y < $bottom || $y > $top} continue
    if {abs($centre - $x) + $width / 2.0 <= $::pad / 2.0} { lappend found $centre }
  }
  if {![llength $found]} { set found [list [nearest_strap $net $x $y]] }
  return $found
}

# Each bump's pad lands on the M9 straps of its net that it covers, over its whole length: feed points of the
# drop analysis (4.2 um squares) stand 5.9 um apart along each such strap.
set pad 16.0
set pad_offsets {-5.9 0.0 5.9}

# Keep bumps 10 um inside the die.
set margin 10.0
set first_column [expr {-int(floor(($first_x - $margin) / $column_pitch))}]
set first_row [expr {-int(floor(($first_y - $margin) / $row_pitch))}]
set points [dict create VDD {} VSS {}]
for {set column $first_column} {$first_x + $column * $column_pitch <= $die_width - $margin} {incr column} {
  set x [expr {$first_x + $column * $column_pitch}]
  for {set row $first_row} {$first_y + $row * $row_pitch <= $die_height - $margin} {incr row} {
    set y [expr {$first_y + $row * $row_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set near [nearest_strap $net $x $y]
    foreach strap [pad_straps $net $x $y] {
      foreach offset $pad_offsets {
        dict lappend points $net [format {["M9", %.2f, %.2f]} $strap [expr {$y + $offset}]]
      }
    }
  }
}

# TOML lines, six points a line
set out [open $::env(TDFE_OUT) w]
puts $out [format "# written by scripts/bumps.tcl: %d VDD and %d VSS feed points, %.0f um pads on columns %.3f um and rows %.1f um apart" \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]] $pad $column_pitch $row_pitch]
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  set items [dict get $points $net]
  for {set i 0} {$i < [llength $items]} {incr i 6} {
    set line [join [lrange $items $i [expr {$i + 5}]] ", "]
    puts $out "  $line[expr {$i + 6 < [llength $items] ? "," : ""}]"
  }
  puts $out "\]"
}
close $out
