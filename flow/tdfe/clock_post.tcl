# Top clock tree, after the tree is built

attach_macro_clocks

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Give registers that hang far from their tree buffer a buffer of their own. Seven staging registers hung
# 64 um from a level-4 tree buffer and had 224 ps of clock slew at TT. repair_clock_nets is no cure here: it
# buffered every long tree wire and put 280 ps between the tap FIFO's registers and the rest of clk_fe.
set far_groups 0
set far_pins 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} continue
  set pins [lmap entry $far { string cat [[[lindex $entry 0] getInst] getName] / [[[lindex $entry 0] getMTerm] getName] }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / double([llength $far]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $far { lindex $entry 2 }]] / double([llength $far]) / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name [$net getName]_far_buffer -net_name [$net getName]_far_net
  incr far_groups
  incr far_pins [llength $far]
}
puts "Far tree sinks: $far_pins pins on $far_groups nets given a buffer of their own"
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
