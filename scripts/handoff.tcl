# Hand-off netlists and constraints of a level, run through ORFS's "run" target in the flow variant of the
# hand-off

# TDFE_HANDOFF_DIR names the level's hand-off folder, TDFE_MODE the mode (func or shift), TDFE_SDC_DIR the folder
# of the level's mode SDCs; TDFE_NETLISTS=1 writes the netlists as well. One session a mode, since OpenSTA keeps
# the constraints that it has read. Writes, from 6_final.odb:
#   DESIGN.v           Verilog netlist without physical cells (taps, fill, decap: masters without signal pins)
#   DESIGN_physical.v  Verilog netlist of every instance, with supply connections
#   DESIGN_MODE.sdc    each mode's constraints as OpenSTA reads them on the final database, written out by
#                      write_sdc, so that the file sources nothing
# Any missing input or write error stops the session with a non-zero status.
set dir $::env(TDFE_HANDOFF_DIR)
set design $::env(DESIGN_NAME)
file mkdir $dir

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

if {[info exists ::env(TDFE_NETLISTS)] && $::env(TDFE_NETLISTS)} {
  # physical-only masters: no signal pin
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $physical $name]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { dict set physical $name 1 }
  }
  set physical [dict keys $physical]
  if {![llength $physical]} { error "handoff: no physical-only master found in 6_final.odb" }
  puts "handoff: physical-only masters left out of $design.v: [join [lsort $physical] { }]"
  write_verilog -remove_cells $physical $dir/$design.v
  write_verilog -include_pwr_gnd $dir/${design}_physical.v
}

# The port budgets of the SDCs count from the registers' clock arrival, so they are read on the handed-off SPEF.
if {![file exists $::env(RESULTS_DIR)/6_final.spef]} { error "handoff: 6_final.spef missing" }
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set mode $::env(TDFE_MODE)
set sdc $::env(TDFE_SDC_DIR)/$mode.sdc
if {![file exists $sdc]} { error "handoff: $sdc missing" }
read_sdc $sdc
write_sdc -no_timestamp $dir/${design}_$mode.sdc
set handle [open $dir/${design}_$mode.sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} { error "handoff: ${design}_$mode.sdc still sources a file" }
if {![regexp {create_clock} $text]} { error "handoff: ${design}_$mode.sdc has no clock" }
puts "handoff: wrote ${design}_$mode.sdc from $sdc"
