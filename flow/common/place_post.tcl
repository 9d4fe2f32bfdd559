# Global placement, after it ends

# release scan_en for repair
unset_dont_touch [get_nets scan_en]

# stitch the scan chains by location
source $::env(TDFE_ROOT)/flow/common/scan_stitch.tcl

source $::env(TDFE_ROOT)/flow/common/supply.tcl
