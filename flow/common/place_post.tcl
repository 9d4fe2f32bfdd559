# Global placement, after it ends

# release scan_en for repair
unset_dont_touch [get_nets scan_en]

source $::env(TDFE_ROOT)/flow/common/supply.tcl
