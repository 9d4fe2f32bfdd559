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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
