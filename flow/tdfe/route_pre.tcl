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

# The delay buffers that level each engine's clock, and those ahead of the tree roots, stand stacked in one
# spot, and insert_buffer gave the short nets between them the tree's non-default rule. With it, the incremental
# global route after the stock repair counted 209 tracks of 21 in one gcell beside engine 2's clk_fe pin and
# stopped (GRT-0116, top-route-12); with the rule taken off those nets alone, it ended with no overflow. The
# chains to the pins keep the rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match *_delay_net* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Global routing: non-default rule taken off $cleared nets between clock delay buffers"
