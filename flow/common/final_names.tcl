# Legal names for the final SPEF and netlist

# The macro clock buffers take their names from the macro's hierarchical name with brackets mapped to '_'
# (flow/common/macro_clocks.tcl), which leaves the escapes in front of them: 'g_macro\_1\_'. OpenSTA's SPEF
# reader stops on such a name (STA-1670 in the sixth engine routing's final report). A letter, digit or '_'
# needs no escape, so those backslashes are dropped from every net and instance name before the final
# database, netlist and SPEF are written.
proc legal_name {name} {
  regsub -all {\\([A-Za-z0-9_])} $name {\1}
}
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set legal [legal_name $name]
  if {$legal ne $name} {
    if {[$block findNet $legal] ne "NULL"} { error "final_names: $legal exists already" }
    $net rename $legal
    incr renamed
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set legal [legal_name $name]
  if {$legal ne $name} {
    if {[$block findInst $legal] ne "NULL"} { error "final_names: $legal exists already" }
    $inst rename $legal
    incr renamed
  }
}
puts "final_names: $renamed names made legal"
