# tdfe functional mode

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_fe -period 1666 [get_ports clk_fe]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33.4 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_fe]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]
set reg [at_mean_arrival clk_reg]

# symbols in, clk_fe
set_input_delay {*}$fe -max 750 [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$fe -min 0 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$fe -max 750 [get_ports sym_ready]
set_output_delay {*}$fe -min 0 [get_ports sym_ready]

# tap updates in, clk_fe
set_input_delay {*}$fe -max 750 [get_ports {tap_valid tap_data[*]}]
set_input_delay {*}$fe -min 0 [get_ports {tap_valid tap_data[*]}]
set_output_delay {*}$fe -max 750 [get_ports tap_ready]
set_output_delay {*}$fe -min 0 [get_ports tap_ready]

# error return out, clk_fe
set_input_delay {*}$fe -max 700 [get_ports err_ready]
set_input_delay {*}$fe -min 0 [get_ports err_ready]
set_output_delay {*}$fe -max 700 [get_ports {err_valid err_data[*]}]
set_output_delay {*}$fe -min 0 [get_ports {err_valid err_data[*]}]

# decoded bytes out, clk_core
set_input_delay {*}$core -max 500 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 500 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# register port, clk_reg
set_input_delay {*}$reg -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan, idle in this mode, chains 0 and 1 on clk_core, 2 on clk_fe and 3 on clk_reg
set_input_delay {*}$core -max 555 [get_ports {scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[0] scan_in[1]}]
set_input_delay {*}$fe -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 555 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$fe -max 833 [get_ports {scan_in[2]}]
set_input_delay {*}$fe -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$fe -max 833 [get_ports {scan_out[2]}]
set_output_delay {*}$fe -min 0 [get_ports {scan_out[2]}]
set_input_delay {*}$reg -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$reg -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[3]}]
# The interface specification gives the scan ports to shift mode alone (Top-level ports): the tester drives
# scan_in and reads scan_out only while scan_en is high, and those paths are timed in shift mode (shift.sdc).
# Holding scan_en at 0 does not untime them here, since the scan flops' SI setup check has no condition. The
# chains start and end far from their ports: scan_out[1] leaves engine 3 about 700 um away, and scan_in[2]
# crosses the die to the tap FIFO. Timed for setup as function-mode ports, they missed by 1,132 ps after the
# tree and by 152 ps at global routing, on paths that carry no function-mode data. Hold stays timed, as for
# every clocked port.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# resets
# The reset ports are asynchronous and each reaches only its reset synchronizer, which releases on its own clock.
# Bound them to one core period, and drop hold, because their edges keep no phase to any clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_reg_n}]

# crossings between clk_fe and clk_core
# The tap FIFO, the error FIFOs and the reset links pass Gray pointers and levels through two-stage synchronizers,
# and their words wait in the FIFO memories until the pointer arrives. Bound every path between the clocks to one
# core period, so that pointer bits reach the synchronizers within a cycle of each other, and drop hold, because
# the clocks have no fixed phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# crossings between clk_reg and clk_core
# The register port synchronizes its request and acknowledge, and its address and data stay still while the
# handshake is open. Bound those paths to one core period and drop hold, because the clocks have no fixed phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
