# Useful skew for the last setup misses of the timing ECO's third round

# Reads eco_fix_placed.odb, which eco_fix.tcl wrote with its changed nets unrouted, times it on the SPEF of the
# previous round's routing (eco_routed.spef), and writes it back for eco_fix_route.tcl.
#
# engine-eco-12 and engine-eco-13 each signed off with one setup miss (-3.56 and -2.48 ps at SS) on
# u_history/window_active[28] to u_adder_tree/partial_rows[117]: the path crosses from tap unit 28 to the adder
# tree's first stage through five wire buffers, the third round repaired it to +10.9 ps in its own view, and the
# routing of the nets that it changed took about 14 ps back each time. The round's own view is optimistic on such
# nets, so a capture register whose setup slack stays under TDFE_ECO_SKEW_MARGIN (20 ps) here gets its clock
# later: one BUFx2 in front of its clock pin, fed from the pin's leaf net, adds about 16 ps at SS. A trial on
# engine-eco-13's routed database (its final SPEF, the new net without wire) gave +13.1 ps on that endpoint, hold
# 132 ps there, 288 ps on the paths that the register launches, and +8.85 ps as the block's worst.
# The register is skewed only where the delay cannot make a miss of its own: hold at its D pin at least
# TDFE_ECO_SKEW_HOLD (40 ps, over both corners) and setup on every path that it launches at least
# TDFE_ECO_SKEW_NEXT (60 ps). Macros, clock gates and registers without a CLK pin are left alone. The leaf clock
# net loses its wire, so that the router lays it again with the buffer's input in place of the register's pin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_fix_placed.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_routed.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set margin [env_or TDFE_ECO_SKEW_MARGIN 20]
set hold_floor [env_or TDFE_ECO_SKEW_HOLD 40]
set next_floor [env_or TDFE_ECO_SKEW_NEXT 60]
set most [env_or TDFE_ECO_SKEW_MOST 20]
set buffer BUFx2_ASAP7_75t_L

puts "ECO skew: setup under $margin ps, hold at least $hold_floor ps, launched paths at least $next_floor ps"
report_worst_slack -max
report_worst_slack -min

# capture registers of the paths under the margin, worst first
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set cut [string last / $pin]
  if {$cut < 0} continue
  lappend candidates [list [get_property $path slack] [string range $pin 0 [expr {$cut - 1}]]]
}
set skewed 0
set done [dict create]
foreach entry [lsort -real -index 0 $candidates] {
  lassign $entry slack name
  if {[dict exists $done $name]} continue
  dict set done $name 1
  # the database escapes the brackets that the timer's names carry bare
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "ECO skew: instance $name not found" }
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {[$master isBlock] || $clock eq "NULL" || [string match ICG* [$master getName]]} {
    puts "ECO skew: $name ([$master getName]) at [format %.2f $slack] ps left alone: no register clock pin"
    continue
  }
  set data [get_pins -quiet "$name/D"]
  if {![llength $data]} { set data [get_pins -quiet "$name/SI"] }
  set hold [expr {[llength $data] ? [get_property $data slack_min] : -1e9}]
  set next 1e9
  foreach launched [find_timing_paths -from [get_pins "$name/CLK"] -path_delay max -group_path_count 1] {
    set next [expr {min($next, [get_property $launched slack])}]
  }
  if {$hold < $hold_floor || $next < $next_floor} {
    puts [format "ECO skew: %s at %.2f ps left alone: hold %.2f ps, launched paths %.2f ps" $name $slack $hold $next]
    continue
  }
  if {$skewed >= $most} {
    puts "ECO skew: $name at [format %.2f $slack] ps left alone: $most registers skewed already"
    continue
  }
  # the buffer at the register, the leaf net's wire destroyed
  set net [$clock getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set base [lindex [split [$net getName] /] end]
  lassign [$clock getAvgXY] found x y
  insert_buffer -buffer_cell $buffer -load_pins [list [$inst getName]/CLK] -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name ${base}_skew_buffer$skewed -net_name ${base}_skew$skewed
  puts [format "ECO skew: %s at %.2f ps: clock from %s through a buffer of its own (hold %.2f ps, launched paths %.2f ps)" \
    $name $slack [$net getName] $hold $next]
  incr skewed
}

# Legalize the new buffers alone, and give their nets guides.
set locked {}
foreach inst [$block getInsts] {
  if {[string match *_skew_buffer* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental
puts "ECO skew: $skewed registers clocked through a buffer of their own"
orfs_write_db $::env(RESULTS_DIR)/eco_fix_placed.odb
