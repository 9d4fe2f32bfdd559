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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# detailed routing of the destroyed nets, then fill
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
