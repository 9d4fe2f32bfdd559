# Engine clock tree, after the tree is built

# The SRAMs' inputs need 50 ps of hold at every corner. On the leaf nearest them (engine-route-11) the tap and
# context macros were clocked about 30 ps after the registers that write them, and the tree step's hold repair
# started from -79.6 ps and 38,259 ps of total negative slack, most of it on their write-data inputs. One level up
# the tree it started from -60.7 ps and 27,593 ps on the same placement (trial at the tree step, in the make order
# record of the repaired RTL). The SRAMs' read paths have about 700 ps of setup to spare at SS.
attach_macro_clocks 1

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TDFE_SDC)
estimate_parasitics -placement

# Give registers that hang more than 20 um from their tree buffer a buffer of their own. In the third routing,
# leaf nets of the landing banks' gated clocks spread four registers over 44 um despite the 20 um cluster
# limit, with 138 ps of clock slew at TT.
source $::env(TDFE_ROOT)/flow/common/clock_sinks.tcl
buffer_far_sinks 20 BUFx8_ASAP7_75t_L [expr {[info exists ::env(TDFE_FAR_GROUP)] ? $::env(TDFE_FAR_GROUP) : 10.0}]
estimate_parasitics -placement

# Hold repair on the macros' 50 ps hold needs more buffers than the default fifth of the cells.
# The hold repair may use the delay cells HB2xp67 to HB4xp67 (the flow's don't-use pattern *xp* bars them, and the
# kit update bans only HB1xp67). With BUFx2 alone, engine-route-11's tree step left 12,235 cells named hold* in
# the engine (893 um2), 3,429 of them beside the east tap macro (x 60-108 um, y 16-36 um), mostly on the landing
# registers' scan-in pins and the tap macros' write data. They packed that band of the tap column to 83-103% cell
# area in 4 um bins, and its detailed routing left 306 violations there. With the delay cells and the macro clocks
# above, the same placement took 5,494 (561 um2), the band came out at 56-102%, and global routing needed 17% less
# wire (373,234 um against 450,660), with 34 slew and 53 hold endpoints to repair against 216 and 339.
set hold_delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_delay_cells
repair_timing_helper -max_buffer_percent 30
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
