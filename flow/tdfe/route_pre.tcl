# Top global routing, before the stock step

# Read the constraints again for the port budget procedures, which the flow's own SDC copy leaves out.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
source $::env(TDFE_ROOT)/flow/tdfe/engine_clocks.tcl
set chain_ends [find_engine_chains]

# Route once, and level the chains again on the routes' parasitics, ahead of the stock repair.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_engine_lags "after the tree"
global_route -start_incremental
# insert_buffer legalizes each new buffer, and the detailed placer crashes (SIGFPE) unless it has run once in
# the session.
detailed_placement
balance_engine_clocks $chain_ends -global_routing
detailed_placement
global_route -end_incremental
global_connect
