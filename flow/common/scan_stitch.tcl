# Scan chain stitching by location

# TDFE_SCAN_CHAINS holds one entry per chain, in port order: the clock port of its domain, then the
# partitions whose chains it passes through, each as INSTANCE:CHAIN. Chains of one domain share its
# flops from west to east. TDFE_SCAN_REPORT, if set, names a file for the chain list.
puts "scan_stitch: stitching scan chains"
set ::scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_chains $::env(TDFE_SCAN_CHAINS)

# Clock port that drives a clock net, through clock gates, buffers and inverters.
proc scan_clock_domain {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Flop that drives a D net, through buffers and inverters.
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} { return $inst }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# First scan flop whose D a net reaches, through buffers and inverters.
proc scan_load_flop {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return ""
}

# Net on an output pin, created if the pin is open.
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells on a net, which the RTL used to hold a scan pin low, with any buffers after them.
proc scan_remove_ties {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$input getITerms]] == 1} {
        scan_remove_ties $input
        odb::dbNet_destroy $input
      }
    } elseif {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_stitch: [$net getName] is driven by [$inst getName], not by a tie"
    }
  }
}

# scan flops by domain, every one placed
set scan_enable [$::scan_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_stitch: the design has no scan_en net"
}
set flops {}
set domain_of [dict create]
set unplaced 0
foreach inst [$::scan_block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  set domain [scan_clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan_stitch: [$inst getName] has SE off scan_en; run scan_swap.tcl first"
  }
  lappend flops $inst
  dict set domain_of $inst $domain
}
if {![llength $flops]} {
  error "scan_stitch: no scan flops; run scan_swap.tcl first"
}
if {$unplaced} {
  error "scan_stitch: $unplaced scan flops are not placed"
}
puts "scan_stitch: [llength $flops] scan flops"

# clock gates stay open in shift
set gates 0
foreach inst [$::scan_block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan_stitch: clock gate [$inst getName] has SE off scan_en"
  }
  incr gates
}
puts "scan_stitch: $gates clock gates, each with SE on scan_en"

# synchronizer pairs
# A first stage, whose D comes from a flop of another domain, is stitched just before the flop that it
# feeds, so that no chain ends on it and it feeds only its second stage.
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  set source [scan_source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![dict exists $domain_of $source]} continue
  if {[dict get $domain_of $source] eq [dict get $domain_of $inst]} continue
  set second [scan_load_flop [[$inst findITerm QN] getNet]]
  if {$second eq "" || [dict exists $is_second $second]} {
    error "scan_stitch: no second stage found for synchronizer [$inst getName]"
  }
  dict set second_of $inst $second
  dict set is_second $second 1
}
puts "scan_stitch: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

# units by domain, a synchronizer pair counting as one
set units_of [dict create]
foreach inst $flops {
  if {[dict exists $is_second $inst]} continue
  set unit [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend unit [dict get $second_of $inst]
  }
  lassign [$inst getLocation] x y
  dict lappend units_of [dict get $domain_of $inst] [list $x $y $unit]
}
foreach domain [dict keys $units_of] {
  if {![llength [lsearch -all -index 0 $scan_chains $domain]]} {
    error "scan_stitch: flops of $domain belong to no chain"
  }
}

# share each domain's units among its chains, west to east
set chain_units [dict create]
foreach domain [dict keys $units_of] {
  set indices [lsearch -all -index 0 $scan_chains $domain]
  set units [lsort -integer -index 0 [dict get $units_of $domain]]
  set count [llength $indices]
  set size [expr {([llength $units] + $count - 1) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    dict set chain_units [lindex $indices $part] [lrange $units [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
}

# Order units in horizontal bands, north to south, each band run in the other direction from the last.
proc scan_serpentine {units} {
  if {[llength $units] < 2} { return $units }
  set bands [expr {max(1, round(sqrt([llength $units] / 3.0)))}]
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set low [lindex $ys 0]
  set span [expr {[lindex $ys end] - $low + 1}]
  set banded [lmap unit $units {
    linsert $unit 0 [expr {($bands - 1) - ([lindex $unit 1] - $low) * $bands / $span}]
  }]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set row [lsearch -all -inline -index 0 -integer $banded $band]
    set row [lsort -integer -index 1 $row]
    if {$band % 2} { set row [lreverse $row] }
    foreach unit $row { lappend ordered [lrange $unit 1 end] }
  }
  return $ordered
}

# Keep the flops of each clock net together, each group in bands and the groups in bands of their centres.
# A shift path between a gated and a free branch of the tree needs hold buffers for the skew between them,
# so a chain crosses between clock nets only once per group.
proc scan_order {units} {
  set groups [dict create]
  foreach unit $units {
    set first [lindex [lindex $unit 2] 0]
    dict lappend groups [[[$first findITerm CLK] getNet] getName] $unit
  }
  set centres {}
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      incr x [lindex $unit 0]
      incr y [lindex $unit 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $name]
  }
  set ordered {}
  foreach centre [scan_serpentine $centres] {
    lappend ordered {*}[scan_serpentine [dict get $groups [lindex $centre 2]]]
  }
  return $ordered
}

# stitch each chain
set latch_master [$scan_db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$scan_db findMaster BUFx2_ASAP7_75t_R]
set report {}
set added_area 0
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  set entry [lindex $scan_chains $chain]
  set domain [lindex $entry 0]
  set clock_net [[$::scan_block findBTerm $domain] getNet]
  set scan_in [$::scan_block findBTerm "scan_in\[$chain\]"]
  set scan_out [$::scan_block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port pair for chain $chain"
  }
  set units [scan_order [expr {[dict exists $chain_units $chain] ? [dict get $chain_units $chain] : {}}]]

  # flops of this level
  set previous [$scan_in getNet]
  set last_location {0 0}
  set length 0
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net [$inst findITerm QN] "[$inst getName]_scan_out"]
      set last_location [$inst getLocation]
      incr length
    }
  }

  # Each partition's chain is entered through a lockup latch on the launching clock, open while it is
  # low, so that the partition's first flop sees the data half a cycle after the launching edge.
  set latches 0
  foreach partition [lrange $entry 1 end] {
    lassign [split $partition :] name index
    set inst [$::scan_block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_stitch: no partition $name"
    }
    set pin_in [$inst findITerm "scan_in\[$index\]"]
    set pin_out [$inst findITerm "scan_out\[$index\]"]
    set old [$pin_in getNet]
    $pin_in disconnect
    if {$old ne "NULL"} {
      scan_remove_ties $old
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }
    set latch [odb::dbInst_create $::scan_block $latch_master scan_lockup_${chain}_$latches]
    set box [$pin_in getBBox]
    $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 1000}]
    $latch setPlacementStatus PLACED
    set latch_out [odb::dbNet_create $::scan_block scan_lockup_${chain}_${latches}_q]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $latch_out
    $pin_in connect $latch_out
    set previous [scan_output_net $pin_out "${name}_scan_out_$index"]
    set last_location [$latch getLocation]
    incr latches
    set added_area [expr {$added_area + [$latch_master getWidth] * [$latch_master getHeight]}]
  }

  # chain end, driven by a buffer in place of the tie
  set out_net [$scan_out getNet]
  scan_remove_ties $out_net
  set buffer [odb::dbInst_create $::scan_block $buffer_master scan_out_buffer_$chain]
  $buffer setLocation {*}$last_location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set added_area [expr {$added_area + [$buffer_master getWidth] * [$buffer_master getHeight]}]

  set line "chain $chain $domain flops $length latches $latches inverting [expr {$length % 2}] partitions [lrange $entry 1 end]"
  puts "scan_stitch: $line"
  lappend report $line
}

# ties left without a load
set removed 0
foreach inst [$::scan_block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set out "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out ne "NULL"} {
    if {[llength [$out getITerms]] + [llength [$out getBTerms]] > 1} continue
    odb::dbNet_destroy $out
  }
  odb::dbInst_destroy $inst
  incr removed
}
set scan_dbu [$::scan_block getDbUnitsPerMicron]
set latch_count [llength [join [lmap entry $scan_chains {lrange $entry 1 end}]]]
puts [format "scan_stitch: %d lockup latches and %d output buffers added (%.2f um2), %d idle ties removed" \
  $latch_count [llength $scan_chains] [expr {double($added_area) / $scan_dbu / $scan_dbu}] $removed]

if {[info exists ::env(TDFE_SCAN_REPORT)] && $::env(TDFE_SCAN_REPORT) ne ""} {
  set file [open $::env(TDFE_SCAN_REPORT) w]
  puts $file [join $report "\n"]
  close $file
}
global_connect
