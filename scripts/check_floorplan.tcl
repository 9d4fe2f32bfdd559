# Floorplan targets of a placed level

# Reads TDFE_ODB, the flow settings in TDFE_CONFIG and the limits in TDFE_LIMITS for the level TDFE_LEVEL.
set passed 0
set failed 0
set not_run 0
proc check {name ok detail} {
  global passed failed
  set detail [string trimright $detail]
  if {$ok} {
    puts "check_floorplan: pass $name ($detail)"
    incr passed
  } else {
    puts "check_floorplan: FAIL $name ($detail)"
    incr failed
  }
}

# Report a check that the database cannot answer, such as a wire check before routing.
proc not_run {name detail} {
  global not_run
  puts "check_floorplan: not run $name ($detail)"
  incr not_run
}

# Return the value of a setting of the form 'NAME = value' in a file; stop if it is missing.
proc setting {file name} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*\"?(\[^\"\\n\]*?)\"?\\s*$" $text -> value]} {
    error "$file sets no $name"
  }
  return $value
}

set level $::env(TDFE_LEVEL)
set config $::env(TDFE_CONFIG)
puts "check_floorplan: $level from $::env(TDFE_ODB)"
read_db $::env(TDFE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# targets of each level
if {$level eq "tdfe_engine"} {
  set target_utilization 52.0
  set aspect 1.8
  set keepout {}
  set pin_sides {* top}
  set orientations {*tap* {MY R0} *history* {MY R0} *symbol* {MY R0} *context* {R0 R0}}
} elseif {$level eq "tdfe"} {
  set target_utilization 54.0
  set aspect {}
  set keepout {0 -40 40 0}
  set pin_sides {sym_* left tap_* left err_* left clk_fe left dec_* right reg_* bottom clk_reg bottom clk_core bottom rst_* bottom
    scan_* bottom}
  set orientations {u_engine* {R0 R0 R0 R0}}
} else {
  error "unknown level $level"
}

# routing layers: the flow's top layer is the specification's
set top_layer [setting $::env(TDFE_LIMITS) top_layer]
set flow_layer [setting $config MAX_ROUTING_LAYER]
check routing_layer [expr {$flow_layer eq $top_layer}] "flow routes to $flow_layer, limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
check pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {$aspect ne ""} {
  set ratio [expr {$width / $height}]
  check aspect [expr {abs($ratio - $aspect) <= 0.005 * $aspect}] \
    [format "die %.3f x %.3f um, %.4f:1 for %s:1 within 0.5%%" $width $height $ratio $aspect]
}

# keep-out in the northwest corner: no cells, a placement blockage and routing blockages on M1 to M7
set keepout_area 0.0
if {[llength $keepout]} {
  lassign $keepout x0 y0 x1 y1
  set kx0 [expr {[$die xMin] + round($x0 * $dbu)}]
  set ky0 [expr {[$die yMax] + round($y0 * $dbu)}]
  set kx1 [expr {[$die xMin] + round($x1 * $dbu)}]
  set ky1 [expr {[$die yMax] + round($y1 * $dbu)}]
  set keepout_area [expr {[um [expr {min($kx1, [$core xMax]) - max($kx0, [$core xMin])}]] * \
    [um [expr {min($ky1, [$core yMax]) - max($ky0, [$core yMin])}]]}]
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} { incr inside }
  }
  check keepout_cells [expr {$inside == 0}] "$inside instances in the keep-out"
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} { set covered 1 }
  }
  check keepout_placement $covered "placement blockage over the keep-out"
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} { lappend missing $layer }
  }
  check keepout_routing [expr {![llength $missing]}] "routing blockages missing on {$missing}"
  set crossing {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} continue
        if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} { lappend crossing $layer }
      }
    }
  }
  check keepout_grid [expr {![llength $crossing]}] "grid shapes in the keep-out on {[lsort -unique $crossing]}"
}

# strip between the south edge and each engine: routing blockages on M1 to M7 over the engine's width
set strips {}
if {$level eq "tdfe"} {
  set missing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdfe_engine"} continue
    set box [$inst getBBox]
    set strip [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    lappend strips [$inst getName] $strip
    lassign $strip sx0 sy0 sx1 sy1
    set layers {}
    foreach obstruction [$block getObstructions] {
      set cover [$obstruction getBBox]
      if {[$cover xMin] <= $sx0 + 1 && [$cover yMin] <= $sy0 + 1 && \
        [$cover xMax] >= $sx1 - 1 && [$cover yMax] >= $sy1 - 1} {
        lappend layers [[$cover getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $layers} { lappend missing "[$inst getName]:$layer" }
    }
  }
  set engines [expr {[llength $strips] / 2}]
  set strip_height [expr {$engines ? [um [expr {[lindex $strips 1 3] - [lindex $strips 1 1]}]] : 0.0}]
  check strip_blockage [expr {$engines == 4 && ![llength $missing]}] "$engines engines, strips $strip_height um high,\
    [llength $missing] of [expr {7 * $engines}] blockages missing [lrange $missing 0 4]"
}

# signal wires: layers, keep-out and strips, read from every routed net's segments and vias
set wire_level [[$tech findLayer M7] getRoutingLevel]
set routed 0
set high {}
set in_keepout {}
set in_strip {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set name [$net getName]
  set shapes [odb::dbWirePathItr]
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $shape]} {
      set box [$shape cget -shape]

      # Take a via's levels from its own layers, because the path reports a via on the layer it continues on.
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set lowest [[$via getBottomLayer] getRoutingLevel]
        set highest [[$via getTopLayer] getRoutingLevel]
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
        set lowest [[$box getTechLayer] getRoutingLevel]
        set highest $lowest
      }
      if {$highest > $top_level} { lappend high "$name:$layer" }

      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      if {$keepout_area > 0.0 && $lowest <= $wire_level && $bx0 < $kx1 && $bx1 > $kx0 && $by0 < $ky1 && $by1 > $ky0} {
        lappend in_keepout $name
      }
      foreach {engine strip} $strips {
        lassign $strip sx0 sy0 sx1 sy1
        if {$bx0 < $sx1 && $bx1 > $sx0 && $by0 < $sy1 && $by1 > $sy0} { lappend in_strip "$name:$layer:$engine" }
      }
    }
  }
}
puts "check_floorplan: $routed routed signal nets read"

# Report the wire checks as not run on a database that is not routed, so no count of zero passes.
if {$routed} {
  set high [lsort -unique $high]
  set nets [lsort -unique [lmap item $high { lindex [split $item :] 0 }]]
  check wire_layers [expr {![llength $high]}] \
    "$routed routed signal nets read, [llength $nets] with segments or vias above $top_layer [lrange $high 0 4]"
} else {
  not_run wire_layers "0 routed signal nets read, the database is not routed"
}
if {$keepout_area > 0.0} {
  if {$routed} {
    set in_keepout [lsort -unique $in_keepout]
    check keepout_wires [expr {![llength $in_keepout]}] \
      "[llength $in_keepout] of $routed routed signal nets on M1 to M7 in the keep-out [lrange $in_keepout 0 2]"
  } else {
    not_run keepout_wires "0 routed signal nets read, the database is not routed"
  }
}
if {[llength $strips]} {
  if {$routed} {
    set in_strip [lsort -unique $in_strip]
    set nets [lsort -unique [lmap item $in_strip { lindex [split $item :] 0 }]]
    check strip_wires [expr {![llength $in_strip]}] \
      "$routed routed signal nets read, [llength $nets] in the strips under the engines [lrange $in_strip 0 4]"
  } else {
    not_run strip_wires "0 routed signal nets read, the database is not routed"
  }
}

# utilization: cells without fill, macros and partitions, over the core less the keep-out
set areas [dict create cells 0.0 blocks 0.0 fill 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isFiller] ? "fill" : [$master isBlock] ? "blocks" : "cells"}]
  dict set areas $kind [expr {[dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_area}]
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas blocks]) / $core_area}]
set contents [format "cells %.0f, macros and partitions %.0f, over %.0f um2; fill %.0f um2 left out" \
  [dict get $areas cells] [dict get $areas blocks] $core_area [dict get $areas fill]]

# Hold a database that is not routed to the upper end only, because repair, the clock tree and hold buffers still add
# cells.
if {$routed} {
  check utilization [expr {abs($utilization - $target_utilization) <= 1.0}] [format \
    "%.2f%% for %.1f%% within 1 point, routed: %s" $utilization $target_utilization $contents]
} else {
  check utilization [expr {$utilization <= $target_utilization + 1.0}] [format \
    "%.2f%% for at most %.1f%%, not routed, the window of 1 point applies once routed: %s" $utilization \
    [expr {$target_utilization + 1.0}] $contents]
}

# pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} continue
  set box [$bterm getBBox]
  switch $side {
    top { set ok [expr {[$box yMax] == [$die yMax]}] }
    bottom { set ok [expr {[$box yMin] == [$die yMin]}] }
    left { set ok [expr {[$box xMin] == [$die xMin]}] }
    right { set ok [expr {[$box xMax] == [$die xMax]}] }
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} || !$ok} { lappend misplaced $name }
}
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# macro orientation, west to east for each group
foreach {pattern wanted} $orientations {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [lindex [$inst getLocation] 0] [$inst getOrient]]
    }
  }
  set got [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
  check "orientation $pattern" [expr {$got eq $wanted}] "$got for $wanted"
}

# channels between engines at most 12 um
if {$level eq "tdfe"} {
  set edges [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdfe_engine"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]]
  set widest 0.0
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap [um [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  check channels [expr {[llength $edges] == 4 && $widest <= 12.0}] "[llength $edges] engines, widest channel $widest um"

  # south pins at the mouths of their channels, numbered from the west
  set mouths {clk_core 1 clk_reg 1 rst_* 1 reg_* 1 scan_en 0 scan_in[0] 0 scan_in[1] 0 scan_out[0] 0 scan_out[1] 0
    scan_in[2] 2 scan_in[3] 2 scan_out[2] 2 scan_out[3] 2}
  set astray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern channel} $mouths {
      if {![string match $pattern $name]} continue
      set box [$bterm getBBox]
      set west [lindex $edges $channel 1]
      set east [lindex $edges [expr {$channel + 1}] 0]
      if {[$box xMin] < $west || [$box xMax] > $east} { lappend astray $name }
      break
    }
  }
  check channel_mouths [expr {![llength $astray]}] "[llength $astray] pins outside their channel [lrange $astray 0 4]"

  # bump points of the drop analysis, each on an M9 strap of its own net
  set handle [open $::env(TDFE_BUMPS)]
  set text [read $handle]
  close $handle
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> list]} { error "$::env(TDFE_BUMPS) gives no sources.$net" }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
      }
    }
    set off {}
    foreach {match x y} $points {
      set on 0
      foreach box $straps {
        if {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} {
          set on 1
          break
        }
      }
      if {!$on} { lappend off "$x,$y" }
    }
    set count [expr {[llength $points] / 3}]
    check "bumps $net" [expr {$count > 0 && ![llength $off]}] "$count points, [llength $off] off the $net straps [lrange $off 0 4]"
  }
}

source [file join [file dirname [info script]] check_chains.tcl]

puts "$passed passed, $failed failed, $not_run not run"
if {$failed} { exit 1 }
