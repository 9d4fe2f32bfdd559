# Top global routing, before the stock step

# The stock repair that follows aims hold at the top's 20 ps, as the tree's repair does.
set ::env(HOLD_SLACK_MARGIN) 20

# Read the constraints again for the port budget procedures, which the flow's own SDC copy leaves out.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
# The chain procedures take their buffer from the tree's list, which this stage clears from the environment.
set ::env(CTS_BUF_LIST) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source $::env(TDFE_ROOT)/flow/tdfe/engine_clocks.tcl

# Only add delay buffers on the routes. Taking six out of the clk_core root in incremental routing broke the
# router's edge usage (GRT-0228) and then the parasitics (EST-0104), so no delay buffer counts as removable here.
proc delay_buffers {label} { return {} }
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
