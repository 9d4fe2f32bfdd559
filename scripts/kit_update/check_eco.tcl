# Kit-update ECO database against its frozen start: banned instances and macro places

# Reads TDFE_FROZEN (the frozen database), TDFE_ECO (the kit update's) and TDFE_BANNED (eco/banned_cells.txt).
# Fails when the ECO database holds a banned instance, or when a macro or partition is missing, added, moved or
# turned. The frozen database's count is reported beside it: the frozen flow bars the banned inverter and buffer
# (its don't-use pattern *xp*) and places no SLVT cell, so 0 there is expected (doc/kit_update.rst).
foreach name {TDFE_FROZEN TDFE_ECO TDFE_BANNED} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_eco: FAIL $name not set or its file missing"
    exit 2
  }
}

# the banned masters, first word of each line that is not a comment
set banned {}
set handle [open $::env(TDFE_BANNED)]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend banned [lindex $line 0]
}
close $handle
if {![llength $banned]} {
  puts "check_eco: FAIL no banned cell in $::env(TDFE_BANNED)"
  exit 2
}
puts "check_eco: [llength $banned] banned masters from $::env(TDFE_BANNED)"

# banned instances by master, and macro places, of one database
proc survey {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create]
  set places [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName]]
      continue
    }
    incr cells
    set name [$master getName]
    if {$name in $::banned} { dict incr counts $name }
  }
  puts "check_eco: $path: $cells cells, [dict size $places] macros and partitions"
  return [list $counts $places $cells]
}

lassign [survey $::env(TDFE_FROZEN)] frozen_counts frozen_places frozen_cells
lassign [survey $::env(TDFE_ECO)] eco_counts eco_places eco_cells
set failures 0
if {$frozen_cells == 0 || $eco_cells == 0} {
  puts "check_eco: FAIL a database without standard cells"
  exit 2
}

foreach {label counts} [list frozen $frozen_counts eco $eco_counts] {
  set total 0
  foreach {name count} $counts {
    incr total $count
    puts "check_eco: $label $name $count"
  }
  puts "check_eco: $label database: $total banned instances"
  set totals($label) $total
}
if {$totals(eco) != 0} {
  puts "check_eco: FAIL $totals(eco) banned instances remain in the ECO database"
  incr failures
}

# every macro and partition where the frozen database has it
set moved 0
dict for {name place} $frozen_places {
  if {![dict exists $eco_places $name]} {
    puts "check_eco: FAIL $name missing from the ECO database"
    incr moved
  } elseif {[dict get $eco_places $name] ne $place} {
    puts "check_eco: FAIL $name at [dict get $eco_places $name], frozen at $place"
    incr moved
  }
}
dict for {name place} $eco_places {
  if {![dict exists $frozen_places $name]} {
    puts "check_eco: FAIL $name added in the ECO database"
    incr moved
  }
}
if {$moved} {
  incr failures
} else {
  puts "check_eco: [dict size $frozen_places] macros and partitions keep their place and orientation"
}

if {$failures} {
  puts "check_eco: FAIL"
  exit 1
}
puts "check_eco: pass"
exit 0
