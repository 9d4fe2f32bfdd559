# Engine macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# Return the two instances of a master whose names match a unit, west one first.
proc macro_pair {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master in $pattern, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place with the lower left corner of the placed outline at x y.
proc put {name x y orientation} {
  log_cmd place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set taps [macro_pair fakeram7_64x256 *tap*]
set contexts [macro_pair fakeram7_64x256 *context*]
set histories [macro_pair fakeregfile_128x64 *history*]
set symbols [macro_pair fakeregfile_128x64 *symbol*]
lassign [macro_size [lindex $taps 0]] ram_width ram_height
lassign [macro_size [lindex $histories 0]] file_width file_height

# tap macros face each other across the tap-unit column, 10 um in from the west edge
# The column holds the tap units, the tail's adder tree and the landing registers, about 1,900 um2 of cells.
# It takes the 4.32 um that the 52% outline adds to the width: at 60.48 um, the first placement on that outline
# packed the column's south half to 80-99% cell area after the tree's hold repair, and global routing kept 21
# overflows beside the east tap macro's pins.
set tap_west [expr {$left + 10.8}]
set column 64.8
set tap_east [expr {$tap_west + $ram_width + $column}]
put [lindex $taps 0] $tap_west $bottom MY
put [lindex $taps 1] $tap_east $bottom R0

# history files above them, pins on the column's edges
set history_bottom [expr {$bottom + $ram_height + 4.32}]
put [lindex $histories 0] [expr {$tap_east - $column - $file_width}] $history_bottom MY
put [lindex $histories 1] $tap_east $history_bottom R0

# symbol files in the northwest corner, pins facing each other across the symbol buffer logic
# place_macro snaps upward to the track grid, so the files stand a row clear of the core's top edge.
set symbol_bottom [expr {$top - $file_height - 0.27}]
put [lindex $symbols 0] $left $symbol_bottom MY
put [lindex $symbols 1] [expr {$left + $file_width + 12.96}] $symbol_bottom R0

# context macros stacked on the east edge, pins west toward the decoders
set context_gap [expr {$top - $bottom - 2 * $ram_height}]
put [lindex $contexts 0] [expr {$right - $ram_width}] $bottom R0
put [lindex $contexts 1] [expr {$right - $ram_width}] [expr {$bottom + $ram_height + $context_gap / 2}] R0
