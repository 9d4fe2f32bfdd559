# Engine clock tree, after the tree is built

attach_macro_clocks

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Hold repair on the macros' 50 ps hold needs more buffers than the default fifth of the cells.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
