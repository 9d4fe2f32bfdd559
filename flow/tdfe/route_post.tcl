# Top global routing, after the stock step

# Report how far each engine's clock lands from the top registers that face it, on the final global routes.
find_engine_chains
report_engine_lags "on the stock global routes"
report_worst_slack -max
report_worst_slack -min
