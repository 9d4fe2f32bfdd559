# Extraction of the ECO's new routing, for its LVT swap pass

# A session of its own, which writes no database: OpenRCX rewrites the wires that it reads (a probe's DEF of
# the routed engine fell from 1,175,733 to 415,704 lines after extract_parasitics), and the seventh ECO run,
# which wrote its database after an extraction, failed sign-off's routing, DRC and LVS checks by the thousand.
# The flow's final report writes its database before it extracts, for the same reason.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
file delete $::env(DESIGN_NAME).totCap
