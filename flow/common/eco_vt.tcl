# LVT swap pass of the timing ECO, on the new routing's extracted parasitics

# Reads the ECO's filled database and the SPEF that eco_extract.tcl wrote from it, swaps cells from RVT to LVT,
# and writes the database again. The kit's LEF draws each RVT cell and its LVT twin with the same footprint and
# pins (the threshold implant aside), so the routing stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Swap RVT cells to LVT, same footprint and pins: the drivers of pins whose slew exceeds slew_ps, then the cells
# of paths with setup slack under setup_ps, in rounds until no path gains. A cell whose output has under hold_ps of
# hold slack stays, and so does a cell that the flow bars.
proc vt_twin {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return "" }
  set twin ${base}_ASAP7_75t_L
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} { return "" }
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
  return $twin
}
proc vt_swap {inst hold_ps} {
  set twin [vt_twin $inst]
  if {$twin eq ""} { return 0 }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold_ps} { return 0 }
  }
  replace_cell $inst $twin
  return 1
}
# replace_cell leaves the swapped cells' nets without their SPEF annotation in this session (worst setup slack
# read -1202 ps after a probe's swaps, +55.6 ps from a fresh session on the written database), so the pass reads
# the SPEF again after each round.
proc read_routed_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
proc vt_swap_pass {slew_ps setup_ps hold_ps spef} {
  set swapped 0
  foreach pin [get_pins -hierarchical -filter "direction==input" *] {
    if {[get_property $pin slew_max] <= $slew_ps} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      incr swapped [vt_swap [get_cells -of_objects $driver] $hold_ps]
    }
  }
  puts "Vt pass: $swapped slew drivers swapped to LVT"
  read_routed_spef $spef
  for {set round 1} {$round <= 8} {incr round} {
    # Collect the names first: a swap updates timing, which frees the path objects.
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_ps]
    set npaths [llength $paths]
    set names [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne ""} { dict set names [get_full_name $inst] 1 }
      }
    }
    set count 0
    foreach name [dict keys $names] {
      incr count [vt_swap [get_cells $name] $hold_ps]
    }
    puts "Vt pass round $round: $npaths paths under $setup_ps ps, $count cells swapped to LVT"
    read_routed_spef $spef
    incr swapped $count
    if {$count == 0} break
  }
  puts "Vt pass: $swapped cells swapped to LVT"
}

set spef $::env(RESULTS_DIR)/eco_routed.spef
read_routed_spef $spef
puts "ECO: on the new routing"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
vt_swap_pass 304 25 20 $spef
puts "ECO: after the Vt pass"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
