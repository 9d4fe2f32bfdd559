# Timing figures shared by the timing scripts

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Returns {driver load} for each driver with loads whose net has no parasitics (load empty) or lacks the
# parasitics to one of its loads. Drivers without loads are left out, since they have no net to extract.
proc unannotated_drivers {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
  set section ""
  set driver ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
    if {[string length $indent] > 1} {
      if {$section eq "partially unannotated"} { lappend found [list $driver $name] }
      continue
    }
    set driver $name
    if {$section ne "unannotated"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "report_parasitic_annotation names $name, which is not found" }
    set self [get_full_name $pin]
    set loads [lsearch -all -inline -not -exact [lmap load [get_fanout -from $pin -pin_levels 1 -flat] {
      get_full_name $load
    }] $self]
    if {[llength $loads]} { lappend found [list $name ""] }
  }
  return $found
}

# Returns slack, endpoint and a report row for the worst path to each endpoint, at most count of them.
# The timer frees its path ends at the next search, so they are read at once.
proc path_ends {side count args} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack {*}$args]
  set seen {}
  set kept {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend kept [list [$end slack] $pin [path_row $end]]
    if {[llength $kept] == $count} break
  }
  return $kept
}

# Formats one path end as a report row. The timer's clock skew is the launch clock's latency less the
# capture clock's, less reconvergence pessimism, so a positive skew costs setup and gives hold.
proc path_row {end} {
  set start [get_full_name [get_property $end startpoint]]
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  set from [expr {$launch eq "" || $launch eq "NULL" ? "-" : [get_name $launch]}]
  set to [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]
  set skew [expr {[$end is_check] ? [ps [$end clk_skew]] : "-"}]
  format "    %8s ps  skew %7s ps  %s to %s  %s to %s" [ps [$end slack]] $skew $from $to $start [get_full_name [$end pin]]
}

# Prints setup and hold WNS and TNS for each clock and for all, and passes each row to the procedure report.
proc slack_per_clock {report} {
  foreach side {max min} check {setup hold} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set worst [path_ends $side 1 -to $clock]
      if {![llength $worst]} {
        puts [format "  %-5s %-8s no constrained endpoint" $check $name]
        $report slack $check $name none
        continue
      }
      lassign [lindex $worst 0] worst_slack worst_pin
      set violators [path_ends $side 1000000 -to $clock -slack_max 0]
      set total 0.0
      foreach end $violators { set total [expr {$total + [lindex $end 0]}] }
      set wns [ps $worst_slack]
      puts [format "  %-5s %-8s WNS %8s ps  TNS %10s ps  %5d failing endpoints  worst %s" \
        $check $name $wns [ps $total] [llength $violators] $worst_pin]
      $report slack $check $name $wns [ps $total] [llength $violators]
    }
    set wns [ps [sta::worst_slack_cmd $side]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    puts [format "  %-5s %-8s WNS %8s ps  TNS %10s ps" $check all $wns $tns]
    $report slack $check all $wns $tns
  }
}
