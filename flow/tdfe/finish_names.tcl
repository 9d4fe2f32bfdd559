# Top finish, before its extraction: the final report's name fixes on the filled database

# The repair round extracts the routing before the final report, whose hook (final_pre.tcl) makes the names
# legal for the SPEF reader; without them the reader stopped on a macro clock buffer's escaped name (STA-1670 at
# u_error_return/g_fifo\[0\]\.u_fifo/u_records/u_error_return_g_fifo\_0\__u_fifo_u_records_u_macro_wclk_clock8186).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(TDFE_ROOT)/flow/common/unique_names.tcl
source $::env(TDFE_ROOT)/flow/common/final_names.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
