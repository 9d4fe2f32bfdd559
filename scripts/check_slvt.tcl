# SLVT share of a level's instances

# Reads TDFE_ODB. Instances are the placed standard cells, taps and fill aside, as in the cell counts of the run records.
set limit 25.0
puts "check_slvt: reading $::env(TDFE_ODB)"
read_db $::env(TDFE_ODB)
set block [ord::get_db_block]

# count cells by threshold voltage
set total 0
set slvt 0
set aside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  set class [$master getType]
  if {$class in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    incr aside
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# a level without cells is a broken input, not a pass
if {$total == 0} {
  puts "check_slvt: FAIL no standard cells in $::env(TDFE_ODB)"
  exit 2
}

puts "check_slvt: $total standard cells, $aside taps and fill left out"
set share [expr {100.0 * $slvt / $total}]
set text [format "%d of %d instances are SLVT, %.2f%% against %.0f%%" $slvt $total $share $limit]
if {$share <= $limit} {
  puts "check_slvt: pass ($text)"
  exit 0
}
puts "check_slvt: FAIL ($text)"
exit 1
