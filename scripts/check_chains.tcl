# Scan chain targets of a placed level

# check_floorplan.tcl sources this file after reading the database, so its check proc and settings apply.
puts "check_chains: tracing scan chains"
set chain_entries [setting $config TDFE_SCAN_CHAINS]

# Clock port that drives a clock net, through clock gates, buffers and inverters.
proc chain_domain {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Flop that drives a net, through buffers and inverters.
proc chain_source_flop {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} { return $inst }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# Chain links that a net reaches through buffers and inverters: scan inputs of flops, lockup latches,
# partition scan inputs and scan output ports, each as {kind object}.
proc chain_links {net} {
  set links {}
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
          lappend links [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} { lappend links [list partition [list $inst $index]] }
        } elseif {[regexp {^SDF} [$master getName]]} {
          if {$pin eq "SI"} { lappend links [list flop $inst] }
        } elseif {[regexp {^DLL} [$master getName]]} {
          if {$pin eq "D"} { lappend links [list latch $inst] }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return $links
}

# scan flops of the level by domain
set chain_flops {}
set flop_domain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  dict set flop_domain $inst [chain_domain [[$inst findITerm CLK] getNet]]
  if {[regexp {^SDF} $master]} { lappend chain_flops $inst }
}
puts "check_chains: [llength $chain_flops] scan flops"

# synchronizer first stages, whose D comes from a flop of another domain
set first_stages [dict create]
foreach inst $chain_flops {
  set source [chain_source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} continue
  if {[dict get $flop_domain $source] ne [dict get $flop_domain $inst]} { dict set first_stages $inst 1 }
}
puts "check_chains: [dict size $first_stages] synchronizer first stages"

# chain ports, one pair for each entry of the settings
set in_ports [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set bterm
}]
set out_ports [lmap bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  set bterm
}]
check "chains count" [expr {[llength $in_ports] == [llength $chain_entries] && [llength $out_ports] == [llength $chain_entries]}] \
  "[llength $in_ports] scan_in and [llength $out_ports] scan_out ports for [llength $chain_entries] chains in TDFE_SCAN_CHAINS"

# partition chain clocks from the partition's own settings
proc partition_domain {master index} {
  global config
  set file [file join [file dirname $config] .. $master config.mk]
  set entry [lindex [setting $file TDFE_SCAN_CHAINS] $index]
  return [lindex $entry 0]
}

# walk each chain from scan_in to scan_out
set on_chain [dict create]
for {set chain 0} {$chain < [llength $chain_entries]} {incr chain} {
  set entry [lindex $chain_entries $chain]
  set domain [lindex $entry 0]
  set expected [lrange $entry 1 end]
  set problems {}
  set partitions {}
  set flops 0
  set latches 0
  set previous port
  set previous_name "scan_in\[$chain\]"
  set steps 0
  set ended 0
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  if {$net eq "NULL"} { lappend problems "no net on scan_in\[$chain\]" }
  while {$net ne "NULL" && [incr steps] <= [llength $chain_flops] + 64} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      lappend problems "[llength $links] links after $previous_name"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set ended 1
      if {$object ne "scan_out\[$chain\]"} { lappend problems "ends on $object" }
      if {[lindex $previous 0] eq "flop" && [dict exists $first_stages [lindex $previous 1]]} {
        lappend problems "ends on synchronizer first stage [[lindex $previous 1] getName]"
      }
      break
    }

    # A first stage must feed its second stage only, so its successor is the flop that it drives.
    if {[lindex $previous 0] eq "flop" && [dict exists $first_stages [lindex $previous 1]]} {
      set stage [lindex $previous 1]
      if {$kind ne "flop" || [chain_source_flop [[$object findITerm D] getNet]] ne $stage} {
        lappend problems "synchronizer first stage [$stage getName] is not followed by its second stage"
      }
    }

    switch $kind {
      flop {
        if {[dict exists $on_chain $object]} {
          lappend problems "[$object getName] reached twice"
          break
        }
        dict set on_chain $object $chain
        incr flops
        if {[dict get $flop_domain $object] ne $domain} {
          lappend problems "[$object getName] on [expr {[dict get $flop_domain $object] eq "" ? "no clock port" : [dict get $flop_domain $object]}]"
        }
        set net [[$object findITerm QN] getNet]
        set previous_name [$object getName]
        if {$net eq "NULL"} { lappend problems "$previous_name has no QN net" }
      }
      latch {
        incr latches
        set latch_domain [chain_domain [[$object findITerm CLK] getNet]]
        if {$latch_domain ne $domain} { lappend problems "lockup latch [$object getName] on $latch_domain" }
        set net [[$object findITerm Q] getNet]
        set previous_name [$object getName]
        if {$net eq "NULL"} { lappend problems "$previous_name has no Q net" }
      }
      partition {
        lassign $object inst index
        set name "[$inst getName]:$index"
        lappend partitions $name
        if {[lindex $previous 0] ne "latch"} { lappend problems "enters $name without a lockup latch" }
        set inner [partition_domain [[$inst getMaster] getName] $index]
        if {$inner ne $domain} { lappend problems "$name shifts on $inner" }
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        set previous_name $name
        if {$net eq "NULL"} { lappend problems "no net on $name scan_out" }
      }
    }
    set previous [list $kind $object]
  }
  if {!$ended} { lappend problems "never reaches scan_out\[$chain\]" }
  if {$partitions ne $expected} { lappend problems "passes {$partitions} for {$expected}" }
  set detail "$domain, $flops flops, $latches lockup latches"
  if {[llength $partitions]} { append detail ", partitions $partitions" }
  if {[llength $problems]} { append detail "; [join [lrange $problems 0 4] {; }]" }
  check "chain $chain" [expr {![llength $problems]}] $detail
}

# every scan flop on a chain
set off_chain [lmap inst $chain_flops {
  if {[dict exists $on_chain $inst]} continue
  $inst getName
}]
check "chains cover" [expr {[llength $chain_flops] > 0 && ![llength $off_chain]}] \
  "[dict size $on_chain] of [llength $chain_flops] scan flops on a chain [lrange $off_chain 0 2]"
