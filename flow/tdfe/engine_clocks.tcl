# Engine clock chains

# The engines' clock pins are off the top's tree. Each gets a buffer chain from the clock port, padded with
# delay buffers so that the engine's port registers are clocked with the top registers that face them. The
# tree hook builds and pads the chains on placement parasitics. The chain's long nets carry the same
# non-default rule (double spacing) as the tree's trunk from the same port, so that routing takes the same
# share of delay off both: with the rule on the trunk alone, the engines came out 40 to 50 ps late against the
# facing registers after routing (run top-route-5), since the trunk extracted at 0.099 fF/um on M4 against the
# 0.172 fF/um that placement parasitics assume, and the chains kept theirs.

# Return the engine's insertion delay for a clock at a corner, in ps: the mean over its port registers of
# every interface, from the insertion file that the engine's views come with.
proc port_insertion {clock corner} {
  set path $::env(ENGINE_VIEWS)/tdfe_engine_insertion.txt
  set channel [open $path]
  set total 0.0
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 8} { error "unparsed line in $path: $line" }
    lassign $line master interface line_clock line_corner registers least mean most
    if {$line_clock ne $clock || $line_corner ne $corner} continue
    set total [expr {$total + $registers * $mean}]
    incr count $registers
  }
  close $channel
  if {!$count} { error "$path gives no port register of $clock at $corner" }
  return [expr {$total / $count}]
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

# Return the clock pins of the top registers that exchange data with an engine, by clock. The cone search
# is slow at the top, so it runs once for each engine.
proc facing_registers {inst_name} {
  if {[info exists ::facing($inst_name)]} { return $::facing($inst_name) }
  if {![info exists ::register_clocks]} {
    set ::register_clocks [dict create]
    dict for {name pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin times} $pins { dict set ::register_clocks [get_full_name [$pin instance]] [list $name [get_full_name $pin]] }
    }
  }
  set found [dict create]
  foreach pin [get_pins $inst_name/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[sta::is_clock $pin] || [string match scan_* $name]} continue
    if {[[sta::sta_to_db_pin $pin] getSigType] in {POWER GROUND}} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [sta::get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [sta::get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set register [get_full_name [$end instance]]
      if {[dict exists $::register_clocks $register]} {
        lassign [dict get $::register_clocks $register] clock clock_pin
        dict set found $clock $clock_pin 1
      }
    }
  }
  set ::facing($inst_name) [dict map {clock pins} $found { dict keys $pins }]
  return $::facing($inst_name)
}

# Return the mean rising clock arrival over pins at a corner, in ps.
proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [arrival_at $pin $clock $corner]}] }
  return [expr {$total / [llength $pins]}]
}

# Return the mean clock arrival of the top registers that face an engine at a corner, in ps. A chain's own
# delay buffers leave it unchanged, so it is kept until the top's tree changes.
proc facing_arrival {inst_name clock corner} {
  if {![info exists ::facing_arrival($inst_name,$clock,$corner)]} {
    set facing [facing_registers $inst_name]
    if {![dict exists $facing $clock]} { error "no top register of $clock faces $inst_name" }
    set ::facing_arrival($inst_name,$clock,$corner) [mean_arrival [dict get $facing $clock] $clock $corner]
  }
  return $::facing_arrival($inst_name,$clock,$corner)
}

# Return by how much an engine's port registers lag the top registers that face it at a corner, in ps.
proc engine_lag {inst_name pin_name clock corner} {
  return [expr {[arrival_at $inst_name/$pin_name $clock $corner] + [port_insertion $clock $corner] \
    - [facing_arrival $inst_name $clock $corner]}]
}

# Return the mean of an engine's lags at the slow and fast corners, in ps. Levelled at the slow corner alone,
# engines of the first routed top came out up to 30 ps earlier at the fast corner, so chains are levelled at
# the mean of the two.
proc engine_mean_lag {inst_name pin_name clock} {
  return [expr {([engine_lag $inst_name $pin_name $clock slow] + [engine_lag $inst_name $pin_name $clock fast]) / 2.0}]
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
  set rule [[$block findNet $net_name] getNonDefaultRule]
  set ruled 0
  if {$rule ne "NULL"} {
    foreach net [$block getNets] {
      if {[string match ${label}_chain_net* [$net getName]]} {
        $net setNonDefaultRule $rule
        incr ruled
      }
    }
  }
  puts "Chain of $label: $steps steps, $ruled nets with the rule of $net_name ([expr {$rule eq "NULL" ? "none" : [$rule getName]}])"
  estimate_parasitics -placement
  return $location
}

# Return the delay buffers of a label, last inserted first.
proc delay_buffers {label} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${label}_delay_buffer* [$inst getName]]} { lappend found [$inst getName] }
  }
  return [lsort -dictionary -decreasing $found]
}

# Bring the command shortfall, which returns how much later pins should be clocked, within half a buffer's
# delay: insert buffers ahead of the pins at a location, or take the label's delay buffers out again. Each round
# adds or takes out as many buffers as the last round's delay per buffer calls for. Return the change in the
# number of buffers.
proc level_pins {pins location label shortfall parasitics} {
  set buffer [lindex $::env(CTS_BUF_LIST) end]
  set changed 0
  set delay 20.0
  set missing [{*}$shortfall]
  puts [format "  %s: %.1f ps short" $label $missing]
  while {$missing > $delay / 2 && $changed < 60} {
    set count [expr {max(1, min(60 - $changed, int(floor($missing / $delay + 0.5))))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $location -buffer_name ${label}_delay_buffer \
        -net_name ${label}_delay_net
    }
    estimate_parasitics $parasitics
    set now [{*}$shortfall]
    set delay [expr {max(2.0, ($missing - $now) / $count)}]
    set missing $now
    incr changed $count
    puts [format "  %s: %+d buffers, %.1f ps short" $label $changed $missing]
  }
  while {$missing < -$delay / 2 && [llength [delay_buffers $label]]} {
    set surplus [delay_buffers $label]
    set count [expr {max(1, min([llength $surplus], int(floor(-$missing / $delay + 0.5))))}]
    remove_buffers {*}[lrange $surplus 0 [expr {$count - 1}]]
    estimate_parasitics $parasitics
    set now [{*}$shortfall]
    set delay [expr {max(2.0, ($now - $missing) / $count)}]
    set missing $now
    incr changed -$count
    puts [format "  %s: %+d buffers, %.1f ps short" $label $changed $missing]
  }
  return $changed
}

# Level every engine with the top registers that face it. Where the latest engine is still late, delay the
# top's tree at its root first, or take root delay out where every engine is early.
proc balance_engine_clocks {chain_ends parasitics} {
  array unset ::facing_arrival
  foreach net_name [lsort -unique [lmap entry $::engine_clock_pins {lindex $entry 2}]] {
    set clock [port_clock $net_name]
    set entries [lsearch -all -inline -index 2 $::engine_clock_pins $net_name]
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      if {![string match *_chain* [get_full_name $pin]]} { lappend roots [get_full_name $pin] }
    }
    set lags [lmap entry $entries {engine_mean_lag [lindex $entry 0] [lindex $entry 1] $clock}]
    lassign [lindex $entries [lsearch -exact $lags [tcl::mathfunc::max {*}$lags]]] latest_inst latest_pin
    set port [[lindex [[[ord::get_db_block] findNet $net_name] getBTerms] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]]
    set changed [level_pins $roots $location ${clock}_root \
      [list apply {{inst pin clock} {array unset ::facing_arrival; engine_mean_lag $inst $pin $clock}} \
      $latest_inst $latest_pin $clock] \
      $parasitics]
    puts "Root of $clock: [format %+d $changed] delay buffers ahead of [llength $roots] tree roots"
  }
  array unset ::facing_arrival

  foreach entry $::engine_clock_pins {
    lassign $entry inst_name pin_name net_name
    set clock [port_clock $net_name]
    set label ${inst_name}_$pin_name
    set location [dict get $chain_ends $entry]
    set changed [level_pins $inst_name/$pin_name $location $label \
      [list apply {{inst pin clock} {expr {-[engine_mean_lag $inst $pin $clock]}}} $inst_name $pin_name $clock] \
      $parasitics]
    puts [format "Clock of %s/%s: %+d delay buffers, %d in all, %+.1f ps from the facing top registers at slow, %+.1f at fast" \
      $inst_name $pin_name $changed [llength [delay_buffers $label]] [engine_lag $inst_name $pin_name $clock slow] \
      [engine_lag $inst_name $pin_name $clock fast]]
  }
}

# Find the engines' clock pins on their chains again in a later stage. Set ::engine_clock_pins and return the
# location of each chain's last buffer.
proc find_engine_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::engine_clock_pins {}
  set chain_ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdfe_engine"} continue
    foreach iterm [$inst getITerms] {
      # An engine clock pin has the name of its clock and of the clock port.
      set clock [[$iterm getMTerm] getName]
      if {![llength [get_clocks -quiet $clock]]} continue
      set entry [list [$inst getName] $clock [[[$block findBTerm $clock] getNet] getName]]
      lappend ::engine_clock_pins $entry
      lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
      dict set chain_ends $entry [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $chain_ends
}

# Report each engine's lag on the present parasitics.
proc report_engine_lags {stage} {
  foreach entry $::engine_clock_pins {
    lassign $entry inst_name pin_name net_name
    set clock [port_clock $net_name]
    puts [format "Clock of %s/%s %s: %+.1f ps from the facing top registers at slow, %+.1f at fast" $inst_name \
      $pin_name $stage [engine_lag $inst_name $pin_name $clock slow] [engine_lag $inst_name $pin_name $clock fast]]
  }
}
