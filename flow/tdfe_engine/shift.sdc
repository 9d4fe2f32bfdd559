# tdfe_engine scan shift mode

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fe -period 10000 [get_ports clk_fe]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]

# scan enable
# scan_en is not held here, so that its paths to the scan flops' enable pins and the clock gates' test enables
# are timed: the tester gives it half of the 10 ns period against the registers of both clocks. With scan_en free,
# the functional paths into the scan flops are timed at the shift period too.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fe -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fe -min 0 -add_delay [get_ports scan_en]

# scan chains, chain 0 on clk_core and chain 1 on clk_fe
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$fe -max 5000 [get_ports {scan_in[1]}]
set_input_delay {*}$fe -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$fe -max 5000 [get_ports {scan_out[1]}]
set_output_delay {*}$fe -min 0 [get_ports {scan_out[1]}]

# functional ports, held by the tester during shift
set_input_delay {*}$core -max 5000 [get_ports {tap_avail[*] tap_wvalid tap_wdata[*] cfg_* err_ready dec_ready rst_core_n rst_link_core_n}]
set_input_delay {*}$core -min 0 [get_ports {tap_avail[*] tap_wvalid tap_wdata[*] cfg_* err_ready dec_ready rst_core_n rst_link_core_n}]
set_output_delay {*}$core -max 5000 [get_ports {tap_take tap_take_channel[*] sts_* err_valid err_data[*] dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tap_take tap_take_channel[*] sts_* err_valid err_data[*] dec_valid dec_data[*]}]
set_input_delay {*}$fe -max 5000 [get_ports {sym_valid sym_data[*] rst_fe_n rst_link_fe_n}]
set_input_delay {*}$fe -min 0 [get_ports {sym_valid sym_data[*] rst_fe_n rst_link_fe_n}]
set_output_delay {*}$fe -max 5000 [get_ports {sym_space[*]}]
set_output_delay {*}$fe -min 0 [get_ports {sym_space[*]}]

# symbol buffer crossings
# Each chain stays in its own clock, so only the functional crossings join the clocks here. Their pointers pass
# through two-stage synchronizers as in functional mode, so bound them to one shift period and drop hold, because
# the tester gives the clocks no fixed phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
