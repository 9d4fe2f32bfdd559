# Scanned copy of a database and its netlist

# Reads TDFE_SCAN_IN, swaps and stitches as the flow's hooks do, and writes TDFE_SCAN_OUT.odb and .v.
set output $::env(TDFE_SCAN_OUT)
set flow_common [file normalize [file dirname [info script]]/../../flow/common]
read_db $::env(TDFE_SCAN_IN)

# Count standard cells and their area, macros and partitions aside.
proc cell_count {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [list $cells [expr {double($area) / $dbu / $dbu}]]
}
lassign [cell_count] cells_before area_before

# insert scan
source $flow_common/scan_swap.tcl
source $flow_common/scan_stitch.tcl

# cells and area added
lassign [cell_count] cells_after area_after
puts [format "scan_netlist: cells %d to %d (%+d), area %.2f to %.2f um2 (%+.2f, %+.1f%%)" \
  $cells_before $cells_after [expr {$cells_after - $cells_before}] $area_before $area_after \
  [expr {$area_after - $area_before}] [expr {100.0 * ($area_after - $area_before) / $area_before}]]

# write the results
write_db $output.odb
write_verilog $output.v
puts "scan_netlist: wrote $output.odb and $output.v"
