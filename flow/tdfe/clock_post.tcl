# Top clock tree, after the tree is built

attach_macro_clocks

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Give registers that hang far from their tree buffer a buffer of their own. Seven staging registers hung
# 64 um from a level-4 tree buffer and had 224 ps of clock slew at TT. repair_clock_nets is no cure here: it
# buffered every long tree wire and put 280 ps between the tap FIFO's registers and the rest of clk_fe.
source $::env(TDFE_ROOT)/flow/common/clock_sinks.tcl
buffer_far_sinks 40 BUFx8_ASAP7_75t_L
estimate_parasitics -placement

# engine clocks on their own chains, level with the top registers that face them
source $::env(TDFE_ROOT)/flow/tdfe/engine_clocks.tcl
set ::engine_chain_ends {}
foreach entry $::engine_clock_pins {
  dict set ::engine_chain_ends $entry [engine_clock_chain {*}$entry]
}
balance_engine_clocks $::engine_chain_ends -placement
estimate_parasitics -placement

# The top repairs hold to 20 ps, not the engine's 30, and gets room for 40% more cells: at 30 ps the tree's
# repair inserted 7,845 hold buffers, reached the buffer limit (RSZ-0060) and stopped the flow.
set ::env(HOLD_SLACK_MARGIN) 20
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
