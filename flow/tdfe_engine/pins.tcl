# Engine pins on the north edge, by interface from west to east

# Every pin gets a fixed place here, on an M5 track, so that the engine's abstract keeps its pins from one
# build to the next and the top's routing to them stays valid. The flow's pin placer is skipped.
# The flow sources this file inside a procedure, so the settings that north reads are global.
set ::pin_block [ord::get_db_block]
set dbu [$::pin_block getDbUnitsPerMicron]
set die [$::pin_block getDieArea]
set ::pin_width [expr {[$die xMax] / double($dbu)}]
set ::pin_y [expr {[$die yMax] / double($dbu) - 0.042}]
set tracks [$::pin_block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set ::pin_track_origin [expr {[lindex [$tracks getGridX] 0] / double($dbu)}]
set ::pin_track_pitch 0.048

# Spread an interface's pins evenly over a stretch of the north edge, given as fractions of its width, in
# the order of the patterns and of their bit numbers.
proc north {from to patterns} {
  set block $::pin_block
  set width $::pin_width
  set track_origin $::pin_track_origin
  set track_pitch $::pin_track_pitch
  set names {}
  foreach pattern $patterns {
    set matched {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [$block getBTerms] {
      if {[string match $glob [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "pins: $pattern matches no port" }
    lappend names {*}[lsort -dictionary $matched]
  }
  set x0 [expr {$from * $width}]
  set x1 [expr {$to * $width}]
  set step [expr {max(2, int(($x1 - $x0) / [llength $names] / $track_pitch)) * $track_pitch}]
  set track [expr {ceil(($x0 + $step / 2 - $track_origin) / $track_pitch)}]
  set x [expr {$track_origin + $track * $track_pitch}]
  foreach name $names {
    if {$x > $x1} { error "pins: [llength $names] pins do not fit between $x0 and $x1 um" }
    place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] $::pin_y] -pin_size {0.024 0.084}
    set x [expr {$x + $step}]
  }
  puts "pins: [llength $names] pins from [format %.2f $x0] um, every [format %.3f $step] um"
}

# front end, above the symbol files
north 0.01 0.15 {clk_fe rst_fe_n rst_link_fe_n sym_valid sym_data[*] sym_space[*]}

# tap sets, above the tap macros and their column
north 0.15 0.50 {tap_avail[*] tap_take tap_take_channel[*] tap_wvalid tap_wdata[*]}

# core clock and resets, then configuration and status
north 0.50 0.54 {clk_core rst_core_n rst_link_core_n}
north 0.54 0.66 {cfg_dec_en[*] cfg_err_en[*] sts_*}

# error records and decoded bytes toward the east
north 0.66 0.80 {err_valid err_ready err_data[*]}
north 0.80 0.92 {dec_valid dec_ready dec_data[*]}

# scan at the east end, next to the channel toward the next engine
north 0.93 0.99 {scan_en scan_in[*] scan_out[*]}

# every signal pin placed
foreach bterm [$::pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] has no place" }
}
