# Engine clock tree, after the tree is built

attach_macro_clocks

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Give registers that hang more than 20 um from their tree buffer a buffer of their own. In the third routing,
# leaf nets of the landing banks' gated clocks spread four registers over 44 um despite the 20 um cluster
# limit, with 138 ps of clock slew at TT.
source $::env(TDFE_ROOT)/flow/common/clock_sinks.tcl
buffer_far_sinks 20 BUFx8_ASAP7_75t_L [expr {[info exists ::env(TDFE_FAR_GROUP)] ? $::env(TDFE_FAR_GROUP) : 10.0}]
estimate_parasitics -placement

# Hold repair on the macros' 50 ps hold needs more buffers than the default fifth of the cells.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
