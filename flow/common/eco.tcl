# Timing ECO on the routed database

# Runs in the ECO variant's results folder, where the make recipe has copied the finished database as
# eco_input.odb with its SDC and SPEF. Writes 6_1_fill.odb, from which the flow's own final report and GDS
# steps run again. Repair sees the routed parasitics of every net that it does not touch.
#
# The stage routes every signal net again after its repair (see below), and a new routing lays some nets out
# longer than the one that the repair saw: on the ECO's fifth run a 5.6 fF net to the head came back as 21 fF
# (setup from +48 to -19 ps at SS) and context-memory nets from under 256 ps of slew to 0.57 ns. The make
# recipe then extracts the new routing (eco_extract.tcl) and swaps cells from RVT to LVT on its parasitics
# (eco_vt.tcl), each in a session of its own. A wider repair before the routing made things worse
# (engine-eco-6, runs/engine-eco.rst): repair to half the slew and load limits gave 805 buffers and 232 resized
# cells, whose new nets the repair timed without parasitics, and the new routing ended at -90 ps of setup and
# -25 ps of hold.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
# The flow's stages bar these cells themselves (load_design does not). Without it, the fourth ECO run's
# repair_design buffered long nets with HB1xp67, which gave 0.62 ns of slew at SS and a 48 ps setup miss.
set_dont_use $::env(DONT_USE_CELLS)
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

# Legalize the new and resized cells alone, so that the placement around them stands.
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

# Count the new, resized and moved cells.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "ECO: $changed new, resized or moved cells"

# Route every signal net again from fresh guides. Two earlier runs destroyed only the wires of the changed
# cells' nets, and of their neighbours' (976 nets). The router still worked through the whole block, with as
# much CPU time in its first pass as a full routing (2 h 49 min against 3 h 00 min), and stopped both times with
# DRT-1231 (a pin without access point) on a register that no change stood next to. With no wire left, detailed
# routing runs as in the routing stage, which ended clean.
# The incremental global route closes on the repaired nets alone. With every net dirty it spent over 30 minutes
# single-threaded in maze routing without an end, where the full global route of the stage takes 2.5 minutes, so
# the guides come from a full global route with the stage's arguments.
global_route -end_incremental
if {$changed > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed nets destroyed"
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  # The fifth routing reached its last 2 violations (M3 spacing of a clock net's double-spacing rule to a VDD
  # via pad) at its 8th iteration and was still on them at its 43rd, an hour later: stop at the 15th.
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 15 \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
} else {
  puts "ECO: no cell changed, the routing stands"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
