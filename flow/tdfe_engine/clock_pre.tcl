# Engine clock tree, before the tree is built

source $::env(TDFE_ROOT)/flow/common/macro_clocks.tcl
detach_macro_clocks {fakeram* fakeregfile*}
