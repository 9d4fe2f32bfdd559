# Top global routing, after the stock step

# Level the chains once more on the final global routes, which move an engine's lag by up to 16 ps from the
# first routing, and repair what that moved.
set chain_ends [find_engine_chains]
report_engine_lags "on the stock global routes"
global_route -start_incremental
balance_engine_clocks $chain_ends -global_routing
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_engine_lags "before detailed routing"
report_worst_slack -max
report_worst_slack -min
