# Wire parasitics for estimates after the kit update

# The flow's estimates (wire_rc.tcl) with the capacitance of M1 to M4 raised by the kit update's 10%, read from
# the platform's own set_layer_rc lines, so that repair in the kit update's stages estimates new wires as the
# scaled extraction rules will extract them. The signal estimate that no layer names is raised alike, since
# signal wires lie mostly on M2 to M4 (264,000 of 348,000 um in the engine's ECO routing). Only the kit update's
# stages read this file.
source $::env(TDFE_ROOT)/flow/common/wire_rc.tcl

set factor 1.10
set scaled 0
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (M[1-4]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
    incr scaled
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> res cap]} {
    set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $factor}]
    incr scaled
  }
}
close $handle
if {$scaled != 5} {
  error "wire_rc_kitupdate: found $scaled of the 5 lines to scale (M1 to M4 and the signal estimate) in setRC.tcl"
}
puts "wire_rc_kitupdate: M1 to M4 and the signal estimate at $factor times the platform's capacitance"
