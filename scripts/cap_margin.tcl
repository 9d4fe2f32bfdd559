# Extraction and timing of a level with raised wire capacitance

# The driver, cap_margin.sh, sets the CAP_* variables and runs one step a session: extract, compare or time.
proc fail {message} {
  puts "cap_margin: FAIL: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

source [file join [file dirname [info script]] timing_figures.tcl]
set step [setting CAP_STEP]
set label [setting CAP_LABEL]

# Writes a figure line to the report, which the driver collects.
proc figure {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

# Returns the routing layers of a net's wire.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# Returns {net {cap ground coupling resistance}} from a SPEF, in pF and ohm, names without escapes.
proc read_spef_totals {file} {
  set in [open $file]
  set names {}
  set totals {}
  set net ""
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> name cap]} {
      set net [expr {[dict exists $names $name] ? [dict get $names $name] : [string map {\\ {}} $name]}]
      set ground 0.0
      set coupling 0.0
      set resistance 0.0
      set section ""
    } elseif {$line eq "*CAP" || $line eq "*RES"} {
      set section $line
    } elseif {$line eq "*END"} {
      dict set totals $net [list $cap $ground $coupling $resistance]
      set net ""
    } elseif {$net ne "" && $section eq "*CAP"} {
      if {[llength $line] == 3} {
        set ground [expr {$ground + [lindex $line 2]}]
      } else {
        set coupling [expr {$coupling + [lindex $line 3]}]
      }
    } elseif {$net ne "" && $section eq "*RES"} {
      set resistance [expr {$resistance + [lindex $line 3]}]
    }
  }
  close $in
  return $totals
}

if {$step eq "extract"} {
  set odb [setting CAP_ODB]
  set rules [setting CAP_RULES]
  set spef [setting CAP_SPEF]
  read_db $odb

  # cut resistance
  # Sign-off sets the platform's via values (in kohm there) on the cut layers before it extracts, so the
  # nominal SPEF equals sign-off's.
  set platform [open [setting CAP_SET_RC]]
  set vias 0
  foreach line [split [read $platform] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohm]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000}]
      incr vias
    }
  }
  close $platform
  if {!$vias} { fail "no via resistance in [setting CAP_SET_RC]" }

  # routing layers of each net
  # Extraction leaves the wire decoder seeing one layer of most nets, so the layers are read before it.
  if {[info exists ::env(CAP_LAYERS)]} {
    set out [open $::env(CAP_LAYERS) w]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set layers [wire_layers $net]
      if {[llength $layers]} { puts $out "[$net getName]\t$layers" }
    }
    close $out
  }

  # extract with the given rules
  puts "cap_margin $label: extracting $odb with $rules"
  define_process_corner -ext_model_index 0 X
  if {[catch { extract_parasitics -ext_model_file $rules } message]} { fail "extract_parasitics: $message" }
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} { fail "no SPEF written to $spef" }
  puts "cap_margin $label: wrote $spef"
  exit 0
}

if {$step eq "compare"} {
  # compare the two extractions net by net
  # Only nets routed on M1 to M4 alone must scale by the factor exactly. Nets that also run above M4 scale
  # less, and no resistance may change.
  set factor [setting CAP_FACTOR]
  set nominal [read_spef_totals [setting CAP_NOMINAL_SPEF]]
  set raised [read_spef_totals [setting CAP_RAISED_SPEF]]
  set summary [open [setting CAP_REPORT] w]
  if {[dict size $nominal] == 0 || [dict size $nominal] != [dict size $raised]} {
    fail "the SPEFs hold [dict size $nominal] and [dict size $raised] nets"
  }
  set in [open [setting CAP_LAYERS]]
  set classes {}
  while {[gets $in line] >= 0} {
    lassign [split $line \t] net layers
    set net [string map {\\ {}} $net]
    set class [expr {[llength [lsearch -all -inline -not -regexp $layers {^M[1-4]$}]] ? "above_M4" : "M1_M4"}]
    dict set classes $net $class
  }
  close $in
  foreach class {M1_M4 above_M4} {
    set count($class) 0
    set before($class) 0.0
    set after($class) 0.0
    set parts($class) {0.0 0.0 0.0 0.0}
    set outside($class) {}
  }
  set resistance_changed 0
  set unclassified 0
  set examples {}
  dict for {net values} $nominal {
    if {![dict exists $raised $net]} { fail "$net is missing from the raised SPEF" }
    lassign $values cap ground coupling resistance
    lassign [dict get $raised $net] raised_cap raised_ground raised_coupling raised_resistance
    if {abs($raised_resistance - $resistance) > 1e-6 * max(1.0, $resistance)} { incr resistance_changed }
    if {![dict exists $classes $net]} { incr unclassified; continue }
    set class [dict get $classes $net]
    incr count($class)
    set before($class) [expr {$before($class) + $cap}]
    set after($class) [expr {$after($class) + $raised_cap}]
    set parts($class) [lmap sum $parts($class) value [list $ground $raised_ground $coupling $raised_coupling] {
      expr {$sum + $value}
    }]

    # Nets under 0.1 fF lose too much to the SPEF's rounding.
    if {$cap < 1e-4} continue
    set ratio [expr {$raised_cap / $cap}]
    set lowest [expr {$class eq "M1_M4" ? $factor * 0.998 : 0.999}]
    if {$ratio < $lowest || $ratio > $factor * 1.002} {
      lappend outside($class) [format "  %-50s %-8s %.5f pF to %.5f pF, x%.4f" $net $class $cap $raised_cap $ratio]
    } elseif {$class eq "M1_M4" && [llength $examples] < 4 && $cap > 5e-3} {
      lappend examples [format "  %-50s %-8s %.5f pF to %.5f pF, x%.4f" $net $class $cap $raised_cap $ratio]
    }
  }
  puts "cap_margin: nets on M1 to M4 alone, for example:"
  foreach line $examples { puts $line }
  foreach class {M1_M4 above_M4} {
    if {!$count($class)} continue
    set scale($class) [expr {$after($class) / $before($class)}]
    lassign $parts($class) ground raised_ground coupling raised_coupling
    puts [format "cap_margin: %-8s %6d nets, wire capacitance %.3f pF to %.3f pF, x%.4f (ground x%.4f, coupling x%.4f), %d nets outside the range" \
      $class $count($class) $before($class) $after($class) $scale($class) [expr {$raised_ground / $ground}] \
      [expr {$raised_coupling / $coupling}] [llength $outside($class)]]
    foreach line $outside($class) { puts $line }
    figure capacitance $class $count($class) [format %.4f $before($class)] [format %.4f $after($class)] \
      [format %.4f $scale($class)] [llength $outside($class)]
  }
  puts "cap_margin: $resistance_changed nets changed resistance, $unclassified nets have no routed wire"
  figure resistance_changed $resistance_changed
  close $summary

  # hold the result to the factor
  # A coupling that the raised rules lift over the extractor's 0.1 fF threshold is no longer grounded, which
  # moves a few nets outside the range, so one net in a hundred may stand outside it while the class as a
  # whole scales by the factor. The routed top had 81 of 31,399 such nets, each within 2.1% of the factor.
  if {!$count(M1_M4)} { fail "no net is routed on M1 to M4 alone" }
  if {$resistance_changed} { fail "$resistance_changed nets changed resistance" }
  if {abs($scale(M1_M4) / $factor - 1) > 0.001} { fail "nets on M1 to M4 scaled by x$scale(M1_M4), not x$factor" }
  foreach class {M1_M4 above_M4} {
    if {[llength $outside($class)] > $count($class) / 100} {
      fail "[llength $outside($class)] nets of $class scaled outside the range"
    }
  }
  if {$count(above_M4) && ($scale(above_M4) < 1.0 || $scale(above_M4) > $factor)} {
    fail "nets above M4 scaled by x$scale(above_M4), outside 1 to $factor"
  }
  exit 0
}

if {$step ne "time"} { fail "unknown step $step" }

# time at one corner with the level's sign-off constraints
set corner [setting CAP_CORNER]
set spef [setting CAP_SPEF]
set sdc [setting CAP_SDC]
set summary [open [setting CAP_REPORT] w]
suppress_message STA 1212
foreach file [setting CAP_LIBERTY] {
  if {[catch { read_liberty $file } message]} { fail "read_liberty $file: $message" }
}
read_db [setting CAP_ODB]

# parasitics, then constraints
# The SDC asks for the clock arrival at the registers, so the nets need their parasitics before it. They are
# read again after it, because the timer keeps the reduced models that it made before set_load.
puts "cap_margin $label $corner: reading $spef and $sdc"
if {[catch { read_spef $spef } message]} { fail "read_spef $spef: $message" }
set ::clock_tree_built 1
if {[info exists ::env(TDFE_FLOW)]} { fail "TDFE_FLOW is set, so scan_en would stay free" }
if {[catch { source $sdc } message]} { fail "$sdc: $message" }
if {[catch { read_spef $spef } message]} { fail "read_spef $spef: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[llength [all_clocks]] == 0} { fail "$sdc defines no clock" }

# every loaded net annotated
if {[catch { unannotated_drivers } missing]} { fail $missing }
puts "cap_margin $label $corner: [llength $missing] drivers with loads lack parasitics"
if {[llength $missing]} { fail "[lindex $missing 0 0] and others lack parasitics, so $spef does not match the database" }

puts "cap_margin $label $corner: slack per clock"
slack_per_clock figure
figure end
close $summary
