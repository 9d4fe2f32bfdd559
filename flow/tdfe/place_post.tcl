# Top global placement, after it ends: the common step, then a clustered buffer tree on scan_en

source $::env(TDFE_ROOT)/flow/common/place_post.tcl

# scan_en reaches the four engines' scan_en pins along 700 um of the engine row's north edge and the top's scan
# flops and clock gates north of the row and in the channels. Left to the resizer, the net was buffered as one
# chain of 73 BUFx16f through its sinks, 4.79 ns at SS, and shift mode missed its setup at the engines by 1.96 ns
# (the budget from the port is 10 ns less the 5 ns input delay and the engine's 1.55 ns setup arc). This step
# builds a tree before the resizer runs: the sinks are split in halves along the longer side of their bounding
# box until a cluster has at most scan_tree_fanout sinks within scan_tree_span um, each cluster gets a buffer
# at its member nearest its centre, and the buffers are clustered again in the same way, with wider limits,
# until at most scan_tree_root_fanout remain on the port's net. Each engine pin gets a leaf buffer of its own
# beside it. The resizer then sizes the buffers and adds repeaters on the long nets; hold repair after the
# clock tree adds delay where the func mode hold at the engines needs it.

# globals, since ORFS sources this file inside a procedure
set ::scan_tree_block [ord::get_db_block]
set scan_tree_dbu [$::scan_tree_block getDbUnitsPerMicron]
set ::scan_tree_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$::scan_tree_buffer eq "NULL"} { error "scan_tree: no master BUFx4f_ASAP7_75t_R" }

# Location of an input iterm in dbu: the centre of its pin shapes, or of its instance.
proc scan_tree_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Split items, each {iterm x y}, into clusters of at most fanout items within span dbu on either side.
proc scan_tree_split {items fanout span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $fanout && $dx <= $span && $dy <= $span} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [scan_tree_split [lrange $sorted $half end] $fanout $span]]
}

# Put a buffer between net and the iterms of cluster, at x y; return {input-iterm x y} of the buffer.
proc scan_tree_buffer {net cluster name x y} {
  set block $::scan_tree_block
  set master $::scan_tree_buffer
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  foreach item $cluster {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $out_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] $x $y]
}

# the member of a cluster nearest its centre, as x y
proc scan_tree_site {cluster} {
  set cx [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster])}]
  set cy [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / double([llength $cluster])}]
  set best ""
  foreach item $cluster {
    set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
    if {$best eq "" || $d < $best_d} {
      set best $item
      set best_d $d
    }
  }
  return [lrange $best 1 2]
}

set scan_tree_net [$::scan_tree_block findNet scan_en]
if {$scan_tree_net eq "NULL"} { error "scan_tree: no net scan_en" }
if {[llength [$scan_tree_net getBTerms]] != 1} { error "scan_tree: scan_en is not a port net" }
set scan_tree_row_height [[lindex [$::scan_tree_block getRows] 0] getSite]
set scan_tree_row_height [$scan_tree_row_height getHeight]

set scan_tree_cells {}
set scan_tree_leaves {}
set scan_tree_count 0
foreach scan_tree_iterm [$scan_tree_net getITerms] {
  if {![$scan_tree_iterm isInputSignal]} { error "scan_tree: [[$scan_tree_iterm getInst] getName]/[[$scan_tree_iterm getMTerm] getName] drives scan_en" }
  lassign [scan_tree_xy $scan_tree_iterm] scan_tree_x scan_tree_y
  if {[[[$scan_tree_iterm getInst] getMaster] getType] eq "BLOCK"} {
    # an engine pin on its north edge: a leaf buffer of its own, one row north of the pin
    set scan_tree_at [list $scan_tree_x [expr {[[[$scan_tree_iterm getInst] getBBox] yMax] + $scan_tree_row_height}]]
    lappend scan_tree_leaves [scan_tree_buffer $scan_tree_net [list [list $scan_tree_iterm $scan_tree_x $scan_tree_y]] \
      scan_en_tree_engine_$scan_tree_count {*}$scan_tree_at]
    incr scan_tree_count
  } else {
    lappend scan_tree_cells [list $scan_tree_iterm $scan_tree_x $scan_tree_y]
  }
}
set scan_tree_sinks [expr {[llength $scan_tree_cells] + $scan_tree_count}]
if {$scan_tree_sinks < 2} { error "scan_tree: scan_en has $scan_tree_sinks sinks" }

# leaves: 24 sinks within 40 um; then 8 buffers per cluster, within 160 um at level 2, doubled at each level
set scan_tree_fanout 24
set scan_tree_span [expr {40 * $scan_tree_dbu}]
set scan_tree_root_fanout 4
set scan_tree_level 1
set scan_tree_nodes $scan_tree_leaves
set scan_tree_index 0
foreach scan_tree_cluster [scan_tree_split $scan_tree_cells $scan_tree_fanout $scan_tree_span] {
  lappend scan_tree_nodes [scan_tree_buffer $scan_tree_net $scan_tree_cluster scan_en_tree_1_$scan_tree_index {*}[scan_tree_site $scan_tree_cluster]]
  incr scan_tree_index
}
puts "scan_tree: level 1, [llength $scan_tree_nodes] buffers for $scan_tree_sinks sinks"
while {[llength $scan_tree_nodes] > $scan_tree_root_fanout} {
  incr scan_tree_level
  if {$scan_tree_level > 8} { error "scan_tree: more than 8 levels" }
  set scan_tree_next {}
  set scan_tree_index 0
  foreach scan_tree_cluster [scan_tree_split $scan_tree_nodes 8 [expr {(80 << ($scan_tree_level - 1)) * $scan_tree_dbu}]] {
    if {[llength $scan_tree_cluster] == 1} {
      lappend scan_tree_next [lindex $scan_tree_cluster 0]
      continue
    }
    lappend scan_tree_next [scan_tree_buffer $scan_tree_net $scan_tree_cluster scan_en_tree_${scan_tree_level}_$scan_tree_index {*}[scan_tree_site $scan_tree_cluster]]
    incr scan_tree_index
  }
  if {[llength $scan_tree_next] >= [llength $scan_tree_nodes]} { error "scan_tree: level $scan_tree_level does not reduce [llength $scan_tree_nodes] nodes" }
  set scan_tree_nodes $scan_tree_next
  puts "scan_tree: level $scan_tree_level, [llength $scan_tree_nodes] nodes"
}

# every sink is now driven by a tree buffer, and the port drives only the tree's top
if {[llength [$scan_tree_net getITerms]] != [llength $scan_tree_nodes]} {
  error "scan_tree: port net has [llength [$scan_tree_net getITerms]] loads, expected [llength $scan_tree_nodes]"
}
puts "scan_tree: $scan_tree_level levels, [llength $scan_tree_nodes] loads on the port net"
