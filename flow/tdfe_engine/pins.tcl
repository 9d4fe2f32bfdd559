# Engine pins on the north edge, by interface from west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Give each interface a stretch of the north edge, as fractions of its width.
proc north {from to pins} {
  upvar width width
  set x0 [format %.2f [expr {$from * $width}]]
  set x1 [format %.2f [expr {$to * $width}]]
  log_cmd set_io_pin_constraint -region top:$x0-$x1 -pin_names $pins
}

# front end, above the symbol files
north 0.01 0.15 {clk_fe rst_fe_n rst_link_fe_n sym_valid sym_data[*] sym_space[*]}

# tap sets, above the tap macros and their column
north 0.15 0.50 {tap_avail[*] tap_take tap_take_channel[*] tap_wvalid tap_wdata[*]}

# core clock and resets, then configuration and status
north 0.50 0.54 {clk_core rst_core_n rst_link_core_n}
north 0.54 0.66 {cfg_dec_en[*] cfg_err_en[*] sts_*}

# error records and decoded bytes toward the east
north 0.66 0.80 {err_valid err_ready err_data[*]}
north 0.80 0.92 {dec_valid dec_ready dec_data[*]}

# scan at the east end, next to the channel toward the next engine
north 0.93 0.99 {scan_en scan_in[*] scan_out[*]}
