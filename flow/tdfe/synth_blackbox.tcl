# Engine black box in the top's synthesis

# Drop the parameters of the engine instances, because the partition's views have none and a netlist reader
# can't bind a parameterized instance of a cell.
package require json
set dump $::env(OBJECTS_DIR)/canonical_cells.json
yosys write_json $dump
set handle [open $dump]
set design [json::json2dict [read $handle]]
close $handle
dict for {module body} [dict get $design modules] {
  if {![dict exists $body cells]} continue
  dict for {cell info} [dict get $body cells] {
    if {[dict get $info type] ne "tdfe_engine"} continue
    foreach name [dict keys [dict get $info parameters]] {
      yosys setparam -unset $name $module/c:$cell
    }
  }
}
file delete $dump
