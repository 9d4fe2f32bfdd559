# Top clock tree, after the tree is built

attach_macro_clocks

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Return the insertion delay of a partition's clock pin from its view at a corner, in ps: the mean of the
# view's early and late clock tree paths, which came within 7 ps of the routed engine's input registers.
proc view_insertion {master pin corner} {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $path] ne "${master}_${corner}.lib"} continue
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set group [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set delays {}
    foreach side {min max} {
      set pattern ${side}_clock_tree_path
      append pattern {;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}
      if {![regexp $pattern $group -> delay]} {
        error "$path gives no $side clock tree path for $pin"
      }
      lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
  }
  error "no $corner view of $master"
}

# Return the rising clock arrival at a pin at a corner, in ps.
proc arrival_at {pin clock corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $corner]]
}

# Return the name of the clock that a port net carries.
proc port_clock {net_name} {
  set bterm [lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq [$bterm getName]} { return [get_name $clock] }
    }
  }
  error "no clock on $net_name"
}

# Drive an engine's clock pin from the clock port through a buffer chain that runs from the port to the lane
# north of the engines, then along the lane to the pin. Return the location of the last buffer.
proc engine_clock_chain {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set label "${inst_name}_$pin_name"
  set buffer [lindex $::env(CTS_BUF_LIST) end]
  set spacing 80.0

  # path from the port to the pin
  set port [[lindex [[$block findNet $net_name] getBTerms] 0] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set lane [expr {$pin_y / double($dbu) + 4.0}]
  set rise [expr {$lane - $port_y}]
  set run [expr {$pin_x - $port_x}]
  set length [expr {abs($rise) + abs($run)}]
  set steps [expr {int(ceil($length / $spacing))}]

  # buffers along the path
  $iterm connect [$block findNet $net_name]
  estimate_parasitics -placement
  set distances [list 2.0]
  for {set step 1} {$step <= $steps} {incr step} { lappend distances [expr {$length * $step / $steps}] }
  foreach distance $distances {
    if {$distance <= abs($rise)} {
      set location [list $port_x [expr {$port_y + ($rise < 0 ? -$distance : $distance)}]]
    } else {
      set along [expr {$distance - abs($rise)}]
      set location [list [expr {$port_x + ($run < 0 ? -$along : $along)}] $lane]
    }
    insert_buffer -buffer_cell $buffer -load_pins "$inst_name/$pin_name" -location $location \
      -buffer_name ${label}_chain_buffer -net_name ${label}_chain_net
  }
  estimate_parasitics -placement
  return $location
}

# Return by how much an engine's registers lag the top's at a corner, in ps, against the registers' mean
# arrival if given.
proc engine_lag {inst_name pin_name clock corner {mean ""}} {
  if {$mean eq ""} { set mean [mean_clock_arrival $clock $corner] }
  set master [get_property [get_cells $inst_name] ref_name]
  return [expr {[arrival_at $inst_name/$pin_name $clock $corner] + [view_insertion $master $pin_name $corner] - $mean}]
}

# Insert buffers ahead of pins at a location while the command shortfall, which returns how much later the
# pins should be clocked, stays above half a buffer's delay. Return the number inserted.
proc delay_pins {pins location label shortfall} {
  set buffer [lindex $::env(CTS_BUF_LIST) end]
  set added 0
  set delay 20.0
  set missing [{*}$shortfall]
  while {$missing > $delay / 2 && $added < 40} {
    insert_buffer -buffer_cell $buffer -load_pins $pins -location $location -buffer_name ${label}_delay_buffer \
      -net_name ${label}_delay_net
    estimate_parasitics -placement
    set now [{*}$shortfall]
    set delay [expr {$missing - $now}]
    set missing $now
    incr added
  }
  return $added
}

# engine clocks on their own chains
set chain_ends {}
foreach entry $::engine_clock_pins {
  dict set chain_ends $entry [engine_clock_chain {*}$entry]
}

# Where the furthest engine's chain is still late, delay the whole top tree at its root, so that every
# engine can be brought level by padding its chain.
foreach net_name [lsort -unique [lmap entry $::engine_clock_pins {lindex $entry 2}]] {
  set clock [port_clock $net_name]
  set entries [lsearch -all -inline -index 2 $::engine_clock_pins $net_name]
  set roots {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![string match *_chain* [get_full_name $pin]]} { lappend roots [get_full_name $pin] }
  }
  set lags [lmap entry $entries {engine_lag [lindex $entry 0] [lindex $entry 1] $clock slow}]
  lassign [lindex $entries [lsearch -exact $lags [tcl::mathfunc::max {*}$lags]]] latest_inst latest_pin
  set port [[lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]]
  set added [delay_pins $roots $location ${clock}_root [list engine_lag $latest_inst $latest_pin $clock slow]]
  puts "Root of $clock: $added delay buffers ahead of [llength $roots] tree roots"
}

# pad each chain to the registers' mean
foreach entry $::engine_clock_pins {
  lassign $entry inst_name pin_name net_name
  set clock [port_clock $net_name]
  set mean [mean_clock_arrival $clock slow]
  set added [delay_pins $inst_name/$pin_name [dict get $chain_ends $entry] ${inst_name}_$pin_name \
    [list apply {{inst pin clock mean} {expr {-[engine_lag $inst $pin $clock slow $mean]}}} $inst_name $pin_name $clock $mean]]
  puts [format "Clock of %s/%s: %d delay buffers, %+.1f ps from the top registers at slow, %+.1f at fast" \
    $inst_name $pin_name $added [engine_lag $inst_name $pin_name $clock slow] \
    [engine_lag $inst_name $pin_name $clock fast]]
}
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
