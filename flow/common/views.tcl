# Timing view and abstract of a level, one corner a session

# TDFE_STAGE names the database (4_cts, 6_final, ...), TDFE_CORNER the corner (slow or fast).
# Each corner is written in a session of its own: with several loaded, every view gets the slow clock-to-output.
set corner $::env(TDFE_CORNER)
set stage $::env(TDFE_STAGE)
set views $::env(TDFE_VIEW_DIR)
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The views come from the constraints without drivers, because the model would count the driver into every arc.
set ::env(TDFE_VIEWS) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(TDFE_SDC)
# The flow leaves scan_en's setup untimed in the functional mode, but the view keeps its arcs, so that the
# level above times scan_en through this one in its shift mode; its functional mode holds scan_en at 0.
unset_path_exceptions -setup -from [get_ports scan_en]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# Each input but the clocks gets a transition limit, which write_timing_model leaves out. The arcs assume the
# SDC's BUFx4 at the pin, and without a limit neither the level above's repair nor its sign-off looked at the
# slew there: on top-route-11's routed parasitics, 492 engine inputs saw over 250 ps, and up to 891 ps.
set limit_ps 250
set lib_file $views/$::env(DESIGN_NAME)_$corner.lib
set handle [open $lib_file]
set lines [split [read $handle] "\n"]
close $handle
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
}
set out {}
set pin {}
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ni $clocks} {
      lappend out "${indent}max_transition : $limit_ps;"
      incr limited
    }
    set pin {}
  }
}
set handle [open $lib_file w]
puts -nonewline $handle [join $out "\n"]
close $handle
if {$limited == 0} { error "views: no input pin given a transition limit in $lib_file" }
puts "views: $limited inputs of $lib_file limited to $limit_ps ps transition"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
