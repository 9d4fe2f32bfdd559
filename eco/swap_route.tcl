# Kit update: guides for the nets that the swap changed

# Reads the swap's database (6_1_fill.odb) and the list of nets that swap.tcl wrote (TDFE_ECO_NETS), destroys
# their wires inside an incremental global route, and writes eco_fix_placed.odb for
# flow/common/eco_fix_route.tcl, which routes them and fills again. Run only when the list is not empty.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set handle [open $::env(TDFE_ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
if {[llength $names] == 0} { error "swap_route: $::env(TDFE_ECO_NETS) lists no net" }

remove_fillers
global_route -start_incremental
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "swap_route: net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "swap_route: wires of $destroyed of [llength $names] nets destroyed"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/eco_fix_placed.odb
