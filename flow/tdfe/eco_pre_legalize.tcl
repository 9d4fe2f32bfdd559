# Top finish: step of the repair round between repair and legalization (TDFE_ECO_PRE_LEGALIZE_TCL)

# The tree routed the top's clock nets with non-default rules. After the repair round on top-route-11, the first two
# passes of detailed routing held about 670 spacing violations on M1 and M2 at existing clock wires, over 500 of
# them on the register port's gated counter clocks, nearly all of which the round had not changed; 222 M1 spacings
# stood through both passes. The rules are taken off every net here, so that the router checks the wires that
# stay, and routes the nets that the round changed, to the default rules. Each wire that stays keeps the width
# and spacing it was routed with.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "ECO fix: non-default rule taken off $cleared nets"
