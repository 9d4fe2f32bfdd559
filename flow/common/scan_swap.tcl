# Scan flip-flop swap

# OpenROAD's scan_replace crashes on asap7, so each flop is rebuilt by odb under its own name.
# SDFH has the same QN as DFFHQN, so a DFFHQN swaps pin for pin. DFFHQx4 has Q, so its twin gets an
# inverter on QN that drives the old Q net. Flops with an asynchronous set or reset have no scan twin
# and stay as they are.
puts "scan_swap: swapping flip-flops for scan flip-flops"
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable [$scan_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the design has no scan_en net"
}

# swap every flop with a scan twin
set scan_swapped 0
set scan_inverters 0
set scan_area_before 0
set scan_area_after 0
set scan_left_out {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF} $master_name]} continue
  if {![regexp {^DFFHQ(N?)x([0-9])_(ASAP7_75t_.*)$} $master_name -> inverting size suffix]} {
    lappend scan_left_out "[$inst getName] ($master_name)"
    continue
  }
  set twin [$scan_db findMaster SDFHx${size}_$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${size}_$suffix for [$inst getName]"
  }

  # record the flop
  set name [$inst getName]
  set module [$inst getModule]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set d_net [dict get $nets D]
  set clock_net [dict get $nets CLK]

  # rebuild it as its twin
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $scan_block $twin $name 0 $module]
  $flop setOrient $orient
  $flop setLocation {*}$location
  if {$status ne "NONE"} {
    $flop setPlacementStatus $status
  }
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $d_net
  [$flop findITerm SI] connect $d_net
  [$flop findITerm SE] connect $scan_enable

  # A DFFHQ output is restored through an inverter.
  if {$inverting eq "N"} {
    set q_net [dict get $nets QN]
    if {$q_net ne "NULL"} {
      [$flop findITerm QN] connect $q_net
    }
  } else {
    set q_net [dict get $nets Q]
    set inverter_master [$scan_db findMaster INVx1_$suffix]
    set qn_net [odb::dbNet_create $scan_block ${name}_scan_qn]
    set inverter [odb::dbInst_create $scan_block $inverter_master ${name}_scan_inv 0 $module]
    $inverter setLocation {*}$location
    if {$status ne "NONE"} {
      $inverter setPlacementStatus PLACED
    }
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    if {$q_net ne "NULL"} {
      [$inverter findITerm Y] connect $q_net
    }
    incr scan_inverters
    set scan_area_after [expr {$scan_area_after + [$inverter_master getWidth] * [$inverter_master getHeight]}]
  }
  set scan_area_before [expr {$scan_area_before + [$master getWidth] * [$master getHeight]}]
  set scan_area_after [expr {$scan_area_after + [$twin getWidth] * [$twin getHeight]}]
  incr scan_swapped
}

# report
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_area_added [expr {double($scan_area_after - $scan_area_before) / $scan_dbu / $scan_dbu}]
puts [format "scan_swap: %d flops swapped, %d output inverters added, %.2f um2 added" \
  $scan_swapped $scan_inverters $scan_area_added]
puts "scan_swap: [llength $scan_left_out] flops without a scan twin left out of the chains"
foreach entry $scan_left_out {
  puts "scan_swap:   $entry"
}
global_connect
