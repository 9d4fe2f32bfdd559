# Extraction rules with scaled capacitance

# tclsh scripts/kit_update/rules.tcl IN OUT [FACTOR [FIRST LAST]]
# FIRST and LAST are routing levels (1 is M1). The defaults, 1.10 on M1 to M4, are the kit update's.

if {[llength $argv] ni {2 3 5}} {
  puts "usage: tclsh rules.tcl IN OUT \[FACTOR \[FIRST LAST\]\]"
  exit 2
}
lassign $argv source target factor first last
if {$factor eq ""} { set factor 1.10 }
if {$first eq ""} { set first 1; set last 4 }

proc fail {message} {
  puts "rules: FAIL: $message"
  exit 2
}

if {![file readable $source]} { fail "cannot read $source" }
if {![string is double -strict $factor] || $factor <= 0} { fail "factor $factor is not a positive number" }
if {![string is integer -strict $first] || ![string is integer -strict $last] || $first > $last} {
  fail "layers $first to $last are not a range"
}
set in [open $source]
set lines [split [read $in] \n]
close $in
if {![string match "Extraction Rules for OpenRCX*" [lindex $lines 0]]} { fail "$source is not an OpenRCX rules file" }

# scale coupling and fringe columns
# A table row holds distance, coupling, fringe (to ground) and resistance. RESOVER tables hold resistance only.
# Tables of a layer give that layer's wires their capacitance, also to wires above and below, so the tables
# of M5 and up stay as they are.
set layer ""
set kind ""
set rows 0
set expected 0
set in_table 0
set scaled_tables 0
set scaled_rows 0
set output {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\M} $line -> layer kind]} {
    set in_table 0
  } elseif {[regexp {^DIST count (\d+) width \S+$} $line -> expected]} {
    if {$layer eq ""} { fail "line $number: a table before any Metal section" }
    set in_table 1
    set rows 0
    set scaling [expr {$kind ne "RESOVER" && $layer >= $first && $layer <= $last}]
  } elseif {$line eq "END DIST"} {
    if {!$in_table} { fail "line $number: END DIST outside a table" }
    if {$rows != $expected} { fail "line $number: table of Metal $layer $kind has $rows rows, its header says $expected" }
    if {$scaling && $rows} { incr scaled_tables }
    set in_table 0
  } elseif {$in_table} {
    if {[llength $line] != 4 || [lsearch -not [lmap value $line { string is double -strict $value }] 1] >= 0} {
      fail "line $number: '$line' is not a row of four numbers"
    }
    incr rows
    if {$scaling} {
      lassign $line distance coupling fringe resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
      incr scaled_rows
    }
  }
  lappend output $line
}
if {$in_table} { fail "the last table has no END DIST" }

# every layer in the range must have been found
for {set level $first} {$level <= $last} {incr level} {
  if {![regexp -line "^Metal $level OVER" [join $lines \n]]} { fail "no capacitance table for Metal $level" }
}
if {!$scaled_tables} { fail "no capacitance table scaled" }

set out [open $target w]
puts -nonewline $out [join $output \n]
close $out
puts "rules: $target has the capacitance of Metal $first to $last times $factor, $scaled_tables tables, $scaled_rows rows"
