# Cell names that are also net names

# Yosys reads no netlist in which a cell and a net share a name, so each such cell gets a suffix.
set unique_block [ord::get_db_block]
set renamed 0
foreach inst [$unique_block getInsts] {
  set name [$inst getName]
  if {[$unique_block findNet $name] eq "NULL"} continue
  $inst rename ${name}_cell
  incr renamed
}
puts "unique_names: $renamed cells renamed"
