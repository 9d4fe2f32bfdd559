# Top clock tree, before the tree is built

source $::env(TDFE_ROOT)/flow/common/macro_clocks.tcl

# Take the engines' clock pins off the tree as well. The tree builder would put them on a tree of their own
# and delay the register tree to match it, so each engine gets its own chain after the tree instead.
detach_macro_clocks tdfe_engine
set ::engine_clock_pins $::macro_clock_pins

# memories
detach_macro_clocks {fakeram* fakeregfile*}
