# Top pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set engine [[ord::get_db] findMaster tdfe_engine]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channel 10.0

# Return the channel east of engine index as a region on the south edge.
# The region stays 0.5 um clear of both engines, because place_macro moves each engine up to 0.048 um east,
# and this script also runs before the engines are placed.
proc channel_mouth {index} {
  upvar left left engine_width engine_width channel channel
  set x0 [expr {$left + ($index + 1) * $engine_width + $index * $channel}]
  return [format "bottom:%.3f-%.3f" [expr {$x0 + 0.5}] [expr {$x0 + $channel - 0.5}]]
}

# front end on the west edge, between the engine row and the keep-out
set west [format "left:%.2f-%.2f" [expr {$engine_height + 4.0}] [expr {$die_top - 42.0}]]
log_cmd set_io_pin_constraint -region $west -pin_names {clk_fe sym_* tap_* err_*}

# decoded bytes on the east edge
log_cmd set_io_pin_constraint -region right:* -pin_names {dec_*}

# register port, its clock, the core clock and the resets at the mouth of the channel between engines 1 and 2
log_cmd set_io_pin_constraint -region [channel_mouth 1] -pin_names {clk_core clk_reg rst_core_n rst_fe_n rst_reg_n reg_*}

# Scan ports at the channel mouth nearest the chain's end that they serve (chains from
# TDFE_SCAN_CHAINS: 0 through engines 0 and 1, 1 through engines 2 and 3, 2 through all four on clk_fe, 3
# through the register port on clk_reg). top-route-8's first global route had scan_in[3] and scan_out[3] at the
# mouth east of engine 2, 228 um from the register port's chain at the mouth east of engine 1: with the strip
# under the engines blocked, their nets found no way round and left 772 overflows inside engine 2.
log_cmd set_io_pin_constraint -region [channel_mouth 1] -pin_names {scan_in[3] scan_out[3]}
log_cmd set_io_pin_constraint -region [channel_mouth 0] -pin_names {scan_en scan_in[0] scan_out[0] scan_in[2]}
log_cmd set_io_pin_constraint -region [channel_mouth 2] -pin_names {scan_in[1] scan_out[1] scan_out[2]}
