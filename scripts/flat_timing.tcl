# Flat timing of the chip at one corner

# The driver, flat_timing.sh, sets the FLAT_* variables.
proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source [file join [file dirname [info script]] timing_figures.tcl]

# Prints progress with the elapsed time.
proc step {text} {
  puts [format "flat_timing %s %4d s: %s" $::corner [expr {[clock seconds] - $::started}] $text]
}

set started [clock seconds]
set corner [setting FLAT_CORNER]
set design [setting FLAT_DESIGN]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set no_top_spef [expr {[setting FLAT_NO_TOP_SPEF 0] == 1}]
set engine_netlist [setting FLAT_ENGINE_NETLIST]
set engine_spef [setting FLAT_ENGINE_SPEF]
set sdc [setting FLAT_SDC]
set path_count [setting FLAT_PATHS 10]
set report [setting FLAT_REPORT]
if {$corner eq "" || $design eq "" || $engine_netlist eq "" || $sdc eq "" || $report eq ""} {
  fail "FLAT_CORNER, FLAT_DESIGN, FLAT_ENGINE_NETLIST, FLAT_SDC and FLAT_REPORT must be set"
}
set hierarchy [expr {$top_netlist ne ""}]
set summary [open $report w]

# Writes a figure line to the report, which the driver collects.
proc figure {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

# check inputs
set libraries [setting FLAT_LIBERTY]
set inputs [concat $libraries [list $engine_netlist $sdc]]
if {$engine_spef ne ""} { lappend inputs $engine_spef }
if {$hierarchy} { lappend inputs $top_netlist }
if {$hierarchy && !$no_top_spef} { lappend inputs $top_spef }
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}
if {$engine_spef eq ""} { fail "no engine SPEF for corner $corner" }
if {$hierarchy && !$no_top_spef && $top_spef eq ""} { fail "no top SPEF for corner $corner" }

# read libraries and netlists
step "reading [llength $libraries] Liberty files"
suppress_msg 1212
foreach file $libraries {
  if {[catch { read_liberty $file } message]} { fail "read_liberty $file: $message" }
}
step "reading netlists"
if {$hierarchy && [catch { read_verilog $top_netlist } message]} { fail "read_verilog $top_netlist: $message" }
if {[catch { read_verilog $engine_netlist } message]} { fail "read_verilog $engine_netlist: $message" }

# link without black boxes
if {[catch { link_design -no_black_boxes $design } linked] || !$linked || ![sta::network_is_linked]} {
  fail "$design does not link, the Warning 199 lines of the log name what is missing"
}
set leaves 0
set unmapped {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} { lappend unmapped [get_full_name $instance] }
}
if {[llength $unmapped]} { fail "[llength $unmapped] instances have no Liberty cell, first [lindex $unmapped 0]" }

# engine instances
# With a top netlist the engines must be hierarchical instances that hold the engine's netlist.
set engines {}
if {$hierarchy} {
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} { fail "$design has no instance $name" }
    if {[$instance is_leaf]} { fail "$name is a leaf cell, so the engine's netlist did not replace its view" }
    lappend engines $name
  }
}
step "linked $design, $leaves leaf instances, engines: [expr {$hierarchy ? $engines : {the design itself}}]"
figure design $design $leaves [llength $engines]

proc read_parasitics {} {
  if {$::hierarchy} {
    if {!$::no_top_spef} { read_spef $::top_spef }
    foreach engine $::engines { read_spef -path $engine $::engine_spef }
  } else {
    read_spef $::engine_spef
  }
}

# parasitics, then constraints
# The SDC asks for the clock arrival at the registers, so the nets need their parasitics before it. They are
# read again after it, because the timer keeps the reduced models that it made before set_load.
step "reading parasitics"
if {[catch { read_parasitics } message]} { fail "read_spef: $message" }
step "reading $sdc"
set ::clock_tree_built 1
if {[info exists ::env(TDFE_FLOW)]} { fail "TDFE_FLOW is set, so scan_en would stay free" }
if {[catch { source $sdc } message]} { fail "$sdc: $message" }
if {[info commands ::clock_arrival::latencies] eq ""} { fail "$sdc did not source the port budget procedures" }
if {[catch { read_parasitics } message]} { fail "read_spef: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[llength [all_clocks]] == 0} { fail "$sdc defines no clock" }

# Returns the level of a hierarchical name: the engine instance, or top (the engine itself when alone).
proc level {name} {
  if {$::hierarchy && [regexp {^(u_engine[0-9]+)/} $name -> engine]} { return $engine }
  return [expr {$::hierarchy ? "top" : $::design}]
}

# annotation coverage
# A driver without loads has no parasitics to read. Without top SPEF only the engines' nets are held to it.
step "checking parasitic annotation"
set exempt 0
array set missing {}
if {[catch { unannotated_drivers } items]} { fail $items }
foreach item $items {
  lassign $item driver load
  if {$no_top_spef && ([level $driver] eq "top" || ($load ne "" && [level $load] eq "top"))} {
    incr exempt
    continue
  }
  lappend missing([level $driver]) [expr {$load eq "" ? "$driver (no parasitics)" : "$driver to $load"}]
}
set levels [expr {$hierarchy ? [concat [list top] $engines] : [list $design]}]
set uncovered 0
foreach name $levels {
  set count [expr {[info exists missing($name)] ? [llength $missing($name)] : 0}]
  if {$name eq "top" && $hierarchy && $no_top_spef} {
    step "annotation top: not read (--no-top-spef), $exempt drivers in or into the top left out"
    figure annotation top not_read
    continue
  }
  step "annotation $name: $count unannotated drivers with loads"
  figure annotation $name $count
  if {$count} {
    incr uncovered $count
    foreach item [lrange $missing($name) 0 4] { puts "  $item" }
  }
}
if {$uncovered} { fail "$uncovered drivers are not fully annotated, so a SPEF was not read fully" }

# slack per clock
step "slack per clock"
slack_per_clock figure

# paths across the engine boundary
# Alone, an engine's boundary is its ports. In the chip it is the engine instances' pins.
step "worst paths across the engine boundary"
if {$hierarchy} {
  set into [get_pins -quiet -filter "direction == input" [lmap engine $engines { string cat $engine /* }]]
  set out_of [get_pins -quiet -filter "direction == output" [lmap engine $engines { string cat $engine /* }]]
  set directions [list into [list -through $into] out_of [list -through $out_of]]
} else {
  set directions [list into [list -from [all_inputs]] out_of [list -to [all_outputs]]]
}
foreach side {max min} check {setup hold} {
  foreach {direction selection} $directions {
    if {![llength [lindex $selection 1]]} { fail "no engine pins for paths $direction the engines" }
    set ends [path_ends $side $path_count {*}$selection]
    if {![llength $ends]} { fail "no $check path runs $direction the engines" }
    puts "  $check, [string map {_ { }} $direction] the engines, [llength $ends] worst endpoints:"
    foreach end $ends { puts [lindex $end 2] }
    figure boundary $check $direction [ps [lindex $ends 0 0]] [lindex $ends 0 1]
  }
}

# clock arrival at registers, per level
# Each register's latency is taken midway between early and late, as the port budgets take it.
step "clock arrival at registers"
set latencies [::clock_arrival::latencies]
if {![dict size $latencies]} { fail "no register has a propagated clock arrival" }
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name]} {
    puts "  $name reaches no register"
    figure arrival $name none
    continue
  }
  array unset times
  dict for {pin corners} [dict get $latencies $name] {
    set label [get_full_name $pin]
    set kind [expr {[string match fake* [get_name [[$pin instance] liberty_cell]]] ? "macros" : "flops"}]
    lappend times([level $label],$kind) [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  foreach name_level $levels {
    foreach kind {flops macros} {
      if {![info exists times($name_level,$kind)]} continue
      set values $times($name_level,$kind)
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "  %-8s %-9s %-6s %6d  mean %6.1f  min %6.1f  max %6.1f ps" $name $name_level $kind \
        [llength $values] $mean $low $high]
      figure arrival $name $name_level $kind [llength $values] [format %.1f $mean] [format %.1f $low] [format %.1f $high]
      set means($name_level,$kind) $mean
      set extremes($name_level,$kind) [list $low $high]
    }
  }

  # skew between top and engine flops
  if {$hierarchy} {
    if {![info exists means(top,flops)]} { puts "  $name: no top flop"; continue }
    foreach engine $engines {
      if {![info exists means($engine,flops)]} continue
      lassign $extremes(top,flops) top_low top_high
      lassign $extremes($engine,flops) engine_low engine_high
      set mean_skew [expr {$means($engine,flops) - $means(top,flops)}]
      set worst_skew [expr {max($engine_high - $top_low, $top_high - $engine_low)}]
      puts [format "  %-8s skew %s flops to top flops: means %+6.1f ps, largest pair %6.1f ps" \
        $name $engine $mean_skew $worst_skew]
      figure skew $name $engine [format %.1f $mean_skew] [format %.1f $worst_skew]
    }
  }
  array unset means
  array unset extremes
}

figure end
close $summary
step "done"
