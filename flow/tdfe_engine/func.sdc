# tdfe_engine functional mode

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fe -period 1666 [get_ports clk_fe]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_fe]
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

# scan enable held low at sign-off
# Sign-off holds scan_en at 0 in this mode and times it in shift mode (shift.sdc), where it has half of the 10 ns
# period. The flow leaves it free, so that repair buffers its net to the scan flops and clock gates for slew, and
# times only its hold here, which is the check that shift mode makes: the 555 ps setup budget below is this mode's
# and does not apply to a pin that is static in it.
if {[info exists ::env(TDFE_FLOW)]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Views for the top are written without drivers, because write_timing_model adds the driver to every arc.
if {![info exists ::env(TDFE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]

# symbols in, clk_fe
set_input_delay {*}$fe -max 833 [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$fe -min 0 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$fe -max 833 [get_ports {sym_space[*]}]
set_output_delay {*}$fe -min 0 [get_ports {sym_space[*]}]

# tap sets from staging, clk_core
set_input_delay {*}$core -max 555 [get_ports {tap_avail[*] tap_wvalid tap_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {tap_avail[*] tap_wvalid tap_wdata[*]}]
set_output_delay {*}$core -max 555 [get_ports {tap_take tap_take_channel[*]}]
set_output_delay {*}$core -min 0 [get_ports {tap_take tap_take_channel[*]}]

# configuration and status, clk_core
set_input_delay {*}$core -max 555 [get_ports {cfg_dec_en[*] cfg_err_en[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_dec_en[*] cfg_err_en[*]}]
set_output_delay {*}$core -max 555 [get_ports {sts_*}]
set_output_delay {*}$core -min 0 [get_ports {sts_*}]

# error records, clk_core
set_input_delay {*}$core -max 555 [get_ports err_ready]
set_input_delay {*}$core -min 0 [get_ports err_ready]
set_output_delay {*}$core -max 555 [get_ports {err_valid err_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {err_valid err_data[*]}]

# decoded bytes, clk_core
set_input_delay {*}$core -max 555 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 555 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# synchronized resets from the top
set_input_delay {*}$core -max 555 [get_ports {rst_core_n rst_link_core_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n rst_link_core_n}]
set_input_delay {*}$fe -max 833 [get_ports {rst_fe_n rst_link_fe_n}]
set_input_delay {*}$fe -min 0 [get_ports {rst_fe_n rst_link_fe_n}]

# scan, idle in this mode
set_input_delay {*}$core -max 555 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0]}]
set_input_delay {*}$fe -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fe -max 833 [get_ports {scan_in[1]}]
set_input_delay {*}$fe -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$core -max 555 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$fe -max 833 [get_ports {scan_out[1]}]
set_output_delay {*}$fe -min 0 [get_ports {scan_out[1]}]

# symbol buffer crossings
# The symbol FIFOs pass Gray pointers between the clocks through two-stage synchronizers, and their words stay
# in the register files until the pointer arrives. Bound every path between the clocks to one core period, so
# that pointer bits reach the synchronizers within a cycle of each other, and drop hold, because the clocks
# have no fixed phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
