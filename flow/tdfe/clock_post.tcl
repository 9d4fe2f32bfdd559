# Top clock tree, after the tree is built

attach_macro_clocks

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Buffer long tree wires. Seven staging registers hung 64 um from a level-4 tree buffer and had 224 ps of
# clock slew at TT.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# engine clocks on their own chains, level with the top registers that face them
source $::env(TDFE_ROOT)/flow/tdfe/engine_clocks.tcl
set ::engine_chain_ends {}
foreach entry $::engine_clock_pins {
  dict set ::engine_chain_ends $entry [engine_clock_chain {*}$entry]
}
balance_engine_clocks $::engine_chain_ends -placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
