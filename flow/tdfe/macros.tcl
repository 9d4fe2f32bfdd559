# Top macro placement and the fuse-bank keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Return the instances of a master whose names match, sorted by name, and stop unless there are count of them.
proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master in $pattern, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place with the lower left corner of the placed outline at x y.
proc put {name x y orientation} {
  log_cmd place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# engines in a row along the south edge, west to east, with 10 um channels
set engines [macros_of tdfe_engine u_engine* 4]
lassign [macro_size [lindex $engines 0]] engine_width engine_height
set channel 10.0
for {set i 0} {$i < 4} {incr i} {
  put [lindex $engines $i] [expr {$left + $i * ($engine_width + $channel)}] $bottom R0
}

# The 1.08 um strip between the south edge and each engine carries no signal: in run top-route-7 nets between
# the channel mouths ran up to 221 um along it on M2 and missed the slew limit. Blocked on every signal layer
# under each engine, such nets route through the channels and north of the row.
foreach name $engines {
  set box [[$block findInst $name] getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$die yMin] [$box xMax] [$box yMin]
  }
}

# fuse-bank keep-out in the northwest corner: no cells and no routing on M1 to M7
set keepout 40.0
set keepout_bottom [expr {$die_top - $keepout}]
odb::dbBlockage_create $block 0 [expr {round($keepout_bottom * $dbu)}] [expr {round($keepout * $dbu)}] [$die yMax]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 [expr {round($keepout_bottom * $dbu)}] [expr {round($keepout * $dbu)}] [$die yMax]
}

# Start the rows beside the keep-out east of it, so that no tap or filler lands inside.
set halo [expr {round(1.08 * $dbu)}]
set keepout_east [expr {round($keepout * $dbu) + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_bottom * $dbu) - $halo || [$box xMin] >= $keepout_east} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set start [expr {[$box xMin] + (($keepout_east - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
  set sites [expr {([$box xMax] - $start) / $pitch}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $pitch
}

# tap staging east of the keep-out, stacked, pins east toward the strip
set staging [macros_of fakeram_256x64 * 2]
lassign [macro_size [lindex $staging 0]] staging_width staging_height
set staging_left [expr {$keepout + 2.16}]
put [lindex $staging 0] $staging_left [expr {$top - $staging_height}] MY
put [lindex $staging 1] $staging_left [expr {$top - 2 * $staging_height - 4.32}] MY

# each error-return file above its engine, east of the engine's error pins, pins west toward them
set returns [macros_of fakeregfile_128x64 * 4]
for {set i 0} {$i < 4} {incr i} {
  set x [expr {$left + $i * ($engine_width + $channel) + 0.82 * $engine_width}]
  put [lindex $returns $i] $x [expr {$bottom + $engine_height + 4.32}] R0
}
