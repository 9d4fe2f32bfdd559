# Second timing ECO round

# Read the rerouted database after the LVT pass with the SPEF of the same wires. Writes eco_fix_placed.odb, with
# the repaired cells placed and the guides of their nets; eco_fix_route.tcl routes it. Only the nets that this round
# changes are routed again, because the first round's full reroute left new misses on nets it had not touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts "ECO fix: on the new routing"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Register clock pins whose slew at SS exceeds slow_ps get a buffer at their own place, fed from their net; a
# slow pin's neighbours on the same net within near_um share it. Return the number of pins so moved.
proc buffer_slow_clock_pins {slow_ps near_um buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slow_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend slow [list $slew $iterm]
  }
  set done [dict create]
  set moved 0
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $slow] {
    set iterm [lindex $entry 1]
    if {[dict exists $done $iterm]} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found seed_x seed_y
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach other [$net getITerms] {
      if {![$other isInputSignal] || [dict exists $done $other]} continue
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      lassign [$other getAvgXY] found x y
      if {abs($x - $seed_x) + abs($y - $seed_y) > $near_um * $dbu} continue
      lappend pins [string cat [$inst getName] / [[$other getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      dict set done $other 1
    }
    set n [llength $pins]
    set x [expr {$sum_x / double($n) / $dbu}]
    set y [expr {$sum_y / double($n) / $dbu}]
    # insert_buffer puts the module's path in front of the names that it is given, so they carry the net's
    # name without its path: with the path, the names came out doubled (u_context_memory/u_context_memory/...),
    # which the SPEF reader does not find (STA-1650), and the next round timed the new net without its wire.
    set base [lindex [split [$net getName] /] end]
    set name ${base}_sink_buffer$count
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${base}_sink_net$count
    puts "Slow clock pins: [format %.1f [lindex $entry 0]] ps, $n pins of [$net getName] at ([format %.2f $x], [format %.2f $y]): $pins"
    incr moved $n
    incr count
  }
  puts "Slow clock pins: $moved pins given $count buffers of their own"
  return $moved
}

# Buffer slow nets halfway between driver and sinks
# repair_design sizes its buffering by a Steiner estimate on wire-load models, so it only resized a MAJx2 whose
# routed wire gave 0.435 ns at its sinks. Nets that repair_design has just made are timed on those models here.
proc buffer_slow_nets {slew_ps buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $slew_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match clknet* [$net getName]]} continue
    dict lappend nets [$net getName] $iterm
  }
  set count 0
  dict for {name iterms} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }
    set n [llength $iterms]
    set x [expr {($driver_x + $sum_x / double($n)) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / double($n)) / 2.0 / $dbu}]
    set base [lindex [split $name /] end]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${base}_slew_buffer -net_name ${base}_slew_net
    puts "Slow nets: $name, $n pins, buffer at ([format %.2f $x], [format %.2f $y])"
    incr count
  }
  puts "Slow nets: $count given a buffer halfway"
  return $count
}

# Record each cell's master and place, so that the nets of changed cells can be routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
detailed_placement

# Margins: setup to 0 ps and hold to 15 ps by default, so that the round touches few cells.
set setup_margin [expr {[info exists ::env(TDFE_ECO_SETUP_MARGIN)] ? $::env(TDFE_ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(TDFE_ECO_HOLD_MARGIN)] ? $::env(TDFE_ECO_HOLD_MARGIN) : 15}]
# Clock pins over TDFE_ECO_CLOCK_SLEW ps at SS (60 by default, the TT limit) get a buffer of their own.
buffer_slow_clock_pins [expr {[info exists ::env(TDFE_ECO_CLOCK_SLEW)] ? $::env(TDFE_ECO_CLOCK_SLEW) : 60}] 5 \
  BUFx4_ASAP7_75t_L
repair_design_helper
# Input pins over TDFE_ECO_NET_SLEW ps at SS (288 by default, a tenth inside the 320 ps limit) get a buffer halfway.
buffer_slow_nets [expr {[info exists ::env(TDFE_ECO_NET_SLEW)] ? $::env(TDFE_ECO_NET_SLEW) : 288}] BUFx4_ASAP7_75t_L
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
# A level's own step between repair and legalization (TDFE_ECO_PRE_LEGALIZE_TCL); `before` holds each cell's
# master and place from before the round.
if {[info exists ::env(TDFE_ECO_PRE_LEGALIZE_TCL)] && $::env(TDFE_ECO_PRE_LEGALIZE_TCL) ne ""} {
  source $::env(TDFE_ECO_PRE_LEGALIZE_TCL)
}

# Legalize the new and resized cells alone.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Destroy the wires of every net on a new, resized or moved cell.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO fix: $changed new, resized or moved cells; wires of $destroyed of [dict size $nets] nets destroyed"

# A later round also routes again the signal nets that the previous routing left with a violation, named in the
# router's report (TDFE_ECO_DRC_REPORT). engine-eco-11's second round kept one M3 spacing between VSS and a net
# of the east tap macro, at the spot beside its pins where every routing of the engine kept its last ones.
if {[info exists ::env(TDFE_ECO_DRC_REPORT)] && $::env(TDFE_ECO_DRC_REPORT) ne ""} {
  set handle [open $::env(TDFE_ECO_DRC_REPORT)]
  set report [read $handle]
  close $handle
  set rerouted 0
  foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "ECO fix: net $name of $::env(TDFE_ECO_DRC_REPORT) not found" }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
        puts "ECO fix: wires of [$net getName] destroyed, since the previous routing left a violation on it"
      }
    }
  }
  puts "ECO fix: wires of $rerouted nets with a violation of the previous routing destroyed"
  # and a supply via stack that such a net kept a spacing violation to goes (flow/common/supply_vias.tcl)
  source $::env(TDFE_ROOT)/flow/common/supply_vias.tcl
  puts "ECO fix: [remove_supply_stacks $::env(TDFE_ECO_DRC_REPORT)] supply via stacks beside violations removed"
}
global_route -end_incremental

# Detailed routing runs in sessions of its own (eco_fix_route.tcl), since it can stop on a pin without access
# point and is then run again with that pin's nets unrouted too.
orfs_write_db $::env(RESULTS_DIR)/eco_fix_placed.odb
