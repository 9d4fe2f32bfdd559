# Timing ECO on the routed database

# Runs in the ECO variant's results folder, where the make recipe has copied the finished database as
# eco_input.odb with its SDC and SPEF. Writes 6_1_fill.odb, from which the flow's own final report and GDS
# steps run again. Repair sees the routed parasitics of every net that it does not touch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# Record each cell's master and place, so that the nets of changed cells can be routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the routed parasitics
remove_fillers
global_route -start_incremental
# insert_buffer legalizes each new buffer, and the detailed placer crashes (SIGFPE) unless it has run once in
# the session.
detailed_placement

# Give registers far from their tree buffer a buffer of their own. Leaf nets of the engine's landing banks
# spread four registers over 44 um, with 138 ps of clock slew at TT.
source $::env(TDFE_ROOT)/flow/common/clock_sinks.tcl
buffer_far_sinks 20 BUFx8_ASAP7_75t_L

# Hold is repaired to the freeze margin of 10 ps and 5 ps more, not to the flow's 30 ps: on the routed engine
# that would have touched 628 endpoints instead of one.
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose

# Legalize the new and resized cells alone, so that few nets need routing again.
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
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

# Also route again the nets of unchanged cells that stand within 2 um of a changed one in the same row, whose
# pin access the new neighbour changes. On the first try the router stopped 50 minutes in with DRT-1231 (a pin
# without access point) on such an untouched register.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  foreach entry $changed {
    lassign $entry cx0 cy0 cx1 cy1
    if {$y0 < $cy1 && $y1 > $cy0 && $x0 < $cx1 + $reach && $x1 > $cx0 - $reach} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
      }
      break
    }
  }
}
puts "ECO: $neighbours cells beside [llength $changed] changed ones"

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
destroy_wires [dict values $touched]
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed routing of the destroyed nets. Should the router still find a pin without access point (DRT-1231),
# destroy that pin's net as well and route again, at most three more times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$attempt > 3 || ![llength $pins]} { error "ECO: detailed routing failed: $message" }
  set nets {}
  foreach {match pin} $pins {
    # The message prints the database's own name, brackets escaped as the database keeps them.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: no net on $pin" }
    lappend nets [$iterm getNet]
  }
  puts "ECO: routing attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access point;\
    destroying their nets' wires and routing again"
  destroy_wires $nets
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
