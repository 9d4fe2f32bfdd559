# Clock skew across the partition boundary

# Run through the flow's make 'run' target, which sets the corners' Liberty files and the level's SDC.
#   TDFE_LEVEL=tdfe_engine: writes the clock insertion delay at the engine's port registers to TDFE_INSERTION.
#   TDFE_LEVEL=tdfe: reads TDFE_INSERTION and holds each top register that faces an engine pin to the
#   engine's port registers of that interface, at every corner.
# TDFE_ODB is the database. Its SPEF beside it is read if there is one, otherwise wires are estimated.
set level $::env(TDFE_LEVEL)
set odb $::env(TDFE_ODB)
set insertion_file $::env(TDFE_INSERTION)
set corners {slow typical fast}
set failed 0
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# views and database
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
puts "port_skew: $level from $odb"
read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# Time as sign-off does, with scan_en held low, which the flow's setting would leave free.
unset -nocomplain ::env(TDFE_FLOW)
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  puts "port_skew: reading $spef"
  read_spef $spef
} else {
  puts "port_skew: no SPEF beside the database, wires estimated from placement"
  estimate_parasitics -placement
}

# clock arrival at every register, by instance
set arrival [dict create]
set clock_of [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    set name [get_full_name [$pin instance]]
    dict set arrival $name $times
    dict set clock_of $name $clock
  }
}
puts "port_skew: [dict size $arrival] registers with a propagated clock"
if {![dict size $arrival]} {
  puts "port_skew: FAIL no register has a propagated clock"
  exit 1
}

# Return the registers among pins' instances, as {interface clock} -> names.
proc group_registers {groups interface pins} {
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $::arrival $name]} continue
    dict set groups [list $interface [dict get $::clock_of $name]] $name 1
  }
  return $groups
}

# Return the least, mean and greatest arrival of registers at a corner, in seconds.
proc spread {names corner} {
  set times [lmap name $names { dict get $::arrival $name $corner }]
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

if {$level eq "tdfe_engine"} {
  # port registers by interface
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_* $name]} continue
    if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} continue
    set interface [lindex [split $name _] 0]
    if {[get_property $port direction] eq "input"} {
      set groups [group_registers $groups $interface [sta::get_fanout -from $port -endpoints_only -flat]]
    } else {
      set groups [group_registers $groups $interface [sta::get_fanin -to $port -startpoints_only -flat]]
    }
  }
  foreach interface {sym tap cfg sts err dec rst} {
    if {![llength [dict keys $groups [list $interface *]]]} {
      puts "port_skew: FAIL no port register found for the $interface interface"
      incr failed
    }
  }

  # Count insertion from the clock port's loads, because the SDC's driver at the port stands in for the
  # top's tree, whose delay the top measures at the partition's clock pin.
  set origin [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    set loads [lmap pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set pin
    }]
    foreach corner $corners {
      set times [lmap pin $loads { dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name $corner }]
      dict set origin $name $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts "port_skew: $name $corner [ps [dict get $origin $name $corner]] ps at the clock port's [llength $loads] loads"
    }
  }

  # insertion at each corner
  set file [open $insertion_file w]
  puts "port_skew: insertion delay in ps from the clock port's loads, least, mean and greatest"
  foreach key [lsort [dict keys $groups]] {
    lassign $key interface clock
    set names [dict keys [dict get $groups $key]]
    foreach corner $corners {
      set zero [dict get $origin $clock $corner]
      lassign [lmap time [spread $names $corner] { expr {$time - $zero} }] least mean most
      set all [dict keys [dict filter $clock_of value $clock]]
      set all_mean [expr {[lindex [spread $all $corner] 1] - $zero}]
      puts "port_skew: ${interface}_ $clock $corner [llength $names] port registers [ps $least] [ps $mean] [ps $most],\
        all [llength $all] registers mean [ps $all_mean]"
      puts $file "$level $interface $clock $corner [llength $names] [ps $least] [ps $mean] [ps $most]"
    }
  }
  close $file
  puts "port_skew: wrote $insertion_file"
} elseif {$level eq "tdfe"} {
  # engine insertion from its own run
  set insertion [dict create]
  set file [open $insertion_file]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 8} {
      puts "port_skew: FAIL unparsed line in $insertion_file: $line"
      exit 1
    }
    lassign $line master interface clock corner count least mean most
    dict set insertion $master $interface $clock $corner [list [expr {$least * 1e-12}] [expr {$mean * 1e-12}] \
      [expr {$most * 1e-12}]]
  }
  close $file

  # each partition's pins, by interface and clock
  set partitions [lsort [lmap inst [get_cells *] {
    if {![dict exists $insertion [get_property $inst ref_name]]} continue
    get_full_name $inst
  }]]
  if {![llength $partitions]} {
    puts "port_skew: FAIL no instance of [dict keys $insertion] in $odb"
    exit 1
  }
  set worst [dict create]
  foreach partition $partitions {
    set master [get_property [get_cells $partition] ref_name]

    # clock arrival at the partition's clock pins
    set pin_arrival [dict create]
    foreach pin [get_pins $partition/*] {
      if {![sta::is_clock $pin]} continue
      set vertex [lindex [$pin vertices] 0]
      dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] { dict set pin_arrival $clock $times }
    }

    # top registers facing each interface
    set groups [dict create]
    foreach pin [get_pins $partition/*] {
      set name [lindex [split [get_full_name $pin] /] end]
      if {[sta::is_clock $pin] || [string match scan_* $name]} continue
      if {[[sta::sta_to_db_pin $pin] getSigType] in {POWER GROUND}} continue
      set interface [lindex [split $name _] 0]
      if {[get_property $pin direction] eq "input"} {
        set groups [group_registers $groups $interface [sta::get_fanin -to $pin -startpoints_only -flat]]
      } else {
        set groups [group_registers $groups $interface [sta::get_fanout -from $pin -endpoints_only -flat]]
      }
    }

    foreach interface [dict keys [dict get $insertion $master]] {
      foreach clock [dict keys [dict get $insertion $master $interface]] {
        if {![dict exists $groups [list $interface $clock]]} {
          puts "port_skew: FAIL $partition ${interface}_ $clock: no top register faces it"
          incr failed
        }
      }
    }

    # Hold each top register to the mean arrival of the engine's port registers of its interface, as
    # sign-off holds port registers to their own level's mean.
    foreach key [lsort [dict keys $groups]] {
      lassign $key interface clock
      set names [dict keys [dict get $groups $key]]
      set period [[sta::find_clock $clock] period]
      # the bar that sign-off sets for port registers within an ASAP7 level
      set bar [expr {max(0.05 * $period, 30e-12)}]
      foreach corner $corners {
        if {![dict exists $insertion $master $interface $clock $corner] || ![dict exists $pin_arrival $clock $corner]} {
          puts "port_skew: FAIL $partition ${interface}_ $clock $corner: no insertion or no clock arrival at the pin"
          incr failed
          continue
        }
        lassign [dict get $insertion $master $interface $clock $corner] inner_least inner_mean inner_most
        set pin_time [dict get $pin_arrival $clock $corner]
        set inner [expr {$pin_time + $inner_mean}]
        lassign [spread $names $corner] least mean most
        set skew [expr {max($most - $inner, $inner - $least)}]
        set verdict [expr {$skew <= $bar ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        puts "port_skew: $verdict $partition ${interface}_ $clock $corner: [llength $names] top registers [ps $least] to [ps $most],\
          engine's [ps $inner] (pin [ps $pin_time] + [ps $inner_mean], [ps $inner_least] to [ps $inner_most]),\
          skew [ps $skew] against [ps $bar]"
        if {![dict exists $worst $clock $corner] || $skew > [dict get $worst $clock $corner]} {
          dict set worst $clock $corner $skew
        }
      }
    }
  }
  dict for {clock by_corner} $worst {
    dict for {corner skew} $by_corner { puts "port_skew: worst $clock $corner [ps $skew] ps" }
  }
} else {
  error "unknown level $level"
}

if {$failed} {
  puts "port_skew: FAIL, $failed items"
  exit 1
}
puts "port_skew: pass"
