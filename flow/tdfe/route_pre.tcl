# Top global routing, before the stock step

# The stock repair that follows aims hold at the top's 20 ps, as the tree's repair does.
set ::env(HOLD_SLACK_MARGIN) 20

# Read the constraints again for the port budget procedures, which the flow's own SDC copy leaves out.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
source $::env(TDFE_ROOT)/flow/tdfe/engine_clocks.tcl

# The engines' clock chains stay as the tree step levelled them on placement parasitics. Levelling them again
# here, with buffers inserted inside an incremental global route, left the parasitics inconsistent for the
# stock repair that follows (EST-0104 in repair_design), so global routing only reports the lags
# (route_post.tcl), and the stock repair mends the timing that they move.
