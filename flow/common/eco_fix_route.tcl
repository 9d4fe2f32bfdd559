# Detailed routing of the second timing ECO round

# Reads eco_fix_placed.odb from eco_fix.tcl, whose changed nets have no wires and carry the guides of the
# incremental global route, and writes 6_1_fill.odb with fill.
#
# On engine-eco-10 the router stopped in its second pass with "[ERROR DRT-1231] Pin
# u_head/samples\[4\]$_SDFF_PN1_/D does not have access point", on a register that the round had not touched,
# and wrote nothing. So the router's messages are copied to a file; when it stops on DRT-1231, the pins it names
# are added to eco_fix_access.txt, this session exits with status 3, and the make recipe runs it again. Each run
# first destroys the wires of every net on the instances of the pins listed so far, so that the router lays those
# nets again from their guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_fix_placed.odb 6_1_fill.sdc
set block [ord::get_db_block]

set access_file $::env(RESULTS_DIR)/eco_fix_access.txt
set pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set pins [split [string trim [read $handle]] "\n"]
  close $handle
}
set destroyed 0
foreach pin $pins {
  if {$pin eq ""} continue
  set cut [string last / $pin]
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "ECO route: instance of $pin not found" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
      puts "ECO route: wires of [$net getName] destroyed, on $pin"
    }
  }
}
puts "ECO route: [llength $pins] pins without access point listed, wires of $destroyed more nets destroyed"

set messages $::env(RESULTS_DIR)/eco_fix_route_messages.txt
utl::teeFileBegin $messages
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 15 \
    -verbose 1
} result]
utl::teeFileEnd
if {$failed} {
  set handle [open $messages]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $found] == 0} { error "ECO route: detailed_route stopped: $result" }
  set handle [open $access_file a]
  foreach {line pin} $found {
    if {$pin in $pins} { close $handle; error "ECO route: $pin again without access point" }
    puts $handle $pin
    puts "ECO route: $pin has no access point; listed for the next run"
  }
  close $handle
  exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
