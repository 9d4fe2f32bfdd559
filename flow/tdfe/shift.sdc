# tdfe scan shift mode

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fe -period 10000 [get_ports clk_fe]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]
set reg [at_mean_arrival clk_reg]

# scan enable
# scan_en is not held here, so that its paths to the scan flops' enable pins and the clock gates' test enables
# are timed: the tester gives it half of the 10 ns period against the registers of every clock. With scan_en free,
# the functional paths into the scan flops are timed at the shift period too.
set_input_delay {*}$core -max 5000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fe -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$fe -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]

# scan chains, 0 and 1 on clk_core, 2 on clk_fe and 3 on clk_reg
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fe -max 5000 [get_ports {scan_in[2]}]
set_input_delay {*}$fe -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$fe -max 5000 [get_ports {scan_out[2]}]
set_output_delay {*}$fe -min 0 [get_ports {scan_out[2]}]
set_input_delay {*}$reg -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[3]}]

# functional ports, held by the tester during shift
set_input_delay {*}$fe -max 5000 [get_ports {sym_valid sym_data[*] tap_valid tap_data[*] err_ready}]
set_input_delay {*}$fe -min 0 [get_ports {sym_valid sym_data[*] tap_valid tap_data[*] err_ready}]
set_output_delay {*}$fe -max 5000 [get_ports {sym_ready tap_ready err_valid err_data[*]}]
set_output_delay {*}$fe -min 0 [get_ports {sym_ready tap_ready err_valid err_data[*]}]
set_input_delay {*}$core -max 5000 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 5000 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$reg -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# resets
# The reset ports are asynchronous and each reaches only its reset synchronizer. Bound them to one shift period
# and drop hold, because their edges keep no phase to any clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# crossings
# Each chain stays in its own clock, so only the functional crossings join the clocks here. They pass through
# two-stage synchronizers as in functional mode, so bound them to one shift period and drop hold, because the
# tester gives the clocks no fixed phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
