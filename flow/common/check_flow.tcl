# Placed-design checks for the flow

# Reads TDFE_ODB with the slow views and TDFE_SDC, and exits with 1 on any failure.
set failures 0
proc fail {what} {
  global failures
  puts "check_flow: FAIL $what"
  incr failures
}

# design and views
read_db $::env(TDFE_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# Check the constraints as sign-off reads them, with scan_en held at 0, since the flow leaves it untimed.
unset -nocomplain ::env(TDFE_FLOW)
utl::teeStringBegin
read_sdc $::env(TDFE_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} { fail "constraint matches nothing: $line" }
}

# unconstrained endpoints, unclocked registers, missing port delays
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} { fail "check_setup is not clean" }

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name is turned [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_flow: [llength $macros] macros"

# every supply pin on a supply net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_supplies }
  }
}
if {$open_supplies} { fail "$open_supplies supply pins are not on a supply net" }
# Cells are not on rows before legalization, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "grid of $net: $message" }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: clean"
