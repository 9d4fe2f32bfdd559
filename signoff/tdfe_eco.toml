# tdfe sign-off after the kit update

include = ["signoff/tdfe.limits.toml", "signoff/tdfe.bumps.toml"]
design = "design.json"
name = "tdfe-$variant"

# tools' time-outs, three times the default for the 890 um die and its four engines
patience = 3

# flow work folder, as make's WORK; the ECO's flow variant and the frozen database it starts from; the engine's ECO
# work, views and sign-off report that the top's ECO is built on
[vars]
work = "build/flow"
variant = "kitupdate"
frozen = "build/flow/tdfe/results/asap7/tdfe/base/6_final.odb"
rules = "build/flow/kit_update/rcx_scaled.rules"
engine_work = "build/flow/tdfe_engine"
engine_variant = "kitupdate"
engine_views = "build/flow/tdfe_engine/views_kitupdate"
engine_signoff = "build/signoff/tdfe_engine-kitupdate/report.json"

[files]
synth = "$work/tdfe/results/asap7/tdfe/base/1_2_yosys.v"
odb = "$work/tdfe/results/asap7/tdfe/$variant/6_final.odb"
gds = "$work/tdfe/results/asap7/tdfe/$variant/6_final.gds"

# every corner extracted with the kit update's rules, as at the engine
[[corner]]
name = "SS"
role = "slow"
rcx = "$rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$rules"

# The outline, pins and ports stand as frozen, and the logic changes only by swaps, sizes and buffers. The
# engines' places are held by the project's own macro check.
[frozen]
start = "$frozen"
keep = ["outline", "pins", "pin_order", "ports", "logic"]

# ECO figures
# Unchanged cells are locked while new and swapped ones are legalized, so no more cells move than are resized.
# The swap script also fails on any cell that it did not swap and that moved.
[[goal]]
figure = "cells_moved_not_resized"
value = "cells_moved - cells_resized"
max = 0

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["flow/tdfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tdfe/shift.sdc"]

# the hardened engine after its kit update, four copies
[[macro]]
name = "tdfe_engine"
lef = "$engine_views/tdfe_engine.lef"
gds = "$engine_work/results/asap7/tdfe_engine/$engine_variant/6_final.gds"
lib = { slow = "$engine_views/tdfe_engine_slow.lib", typical = "$engine_views/tdfe_engine_typical.lib", fast = "$engine_views/tdfe_engine_fast.lib" }
# Each copy draws the power of the engine's whole ECO run at its M6 supply pins.
report = "$engine_signoff"

# macros, by their own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan ports in functional mode, where they are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# functional ports during shift, held by the tester, half of the shift period on either side
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis; the chains enter each engine's scan_in pins, which synthesis ties low, through lockup latches added with them"

# resets from outside pins, each into its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released by one reset synchronizer per domain"

# power over the workload's throughput window, as at the engine
[power]
workload = "test=workload"
from_ns = 14200
to_ns = 156000

# Flip-chip bumps on M9 are the supply sources (signoff/tdfe.bumps.toml, written by make feeds).

# resets in shift mode, where the reset pins are held by the tester and reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
modes = ["shift"]
reason = "asynchronous reset pins, released by one reset synchronizer per domain; scan has no reset bypass"

# clock domain crossings of the top's own logic
# Synthesis shares the top bit of a Gray pointer with the binary count beside it, so the count appears as a source.
[[crossing]]
scheme = "synchroniser"
from = ["u_error_return.g_fifo[*].u_fifo.read_gray", "u_error_return.g_fifo[*].u_fifo.read_pointer",
        "u_error_return.g_fifo[*].u_fifo.write_gray", "u_error_return.g_fifo[*].u_fifo.write_pointer",
        "u_tap_staging.u_fifo.read_gray", "u_tap_staging.u_fifo.read_pointer",
        "u_tap_staging.u_fifo.write_gray", "u_tap_staging.u_fifo.write_pointer",
        "u_register_port.acknowledge", "u_register_port.request", "u_reset.engines_ready_core"]
gated_by = ["u_reset.u_link_core_sync.stage2", "u_reset.u_link_fe_sync.stage2"]
reason = "Gray pointers of the tap and error FIFOs, the register port's request and acknowledge levels, and the engines' ready level, each into a two-stage synchronizer; the FIFOs' and the ready level's synchronizers clear with their own side's link reset"

[[crossing]]
scheme = "qualified"
from = ["u_tap_staging.u_fifo.g_entry[*].entry"]
to = ["u_tap_staging.u_fifo.word_data"]
reason = "tap FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.address_pin", "u_register_port.wdata_pin", "u_register_port.write_pin"]
to = ["u_register_port.access_address", "u_register_port.access_wdata", "u_register_port.access_write"]
reason = "register access fields, held stable by the four-phase handshake and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
to = ["u_register_port.reg_rdata"]
reason = "read data, held until the request falls and taken when the synchronized acknowledge rises"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch where each scan chain enters an engine's chain, open while the launching clock is low, so that the engine's first flop takes the data half a cycle after the launching edge"

# inputs and outputs that the interface defines as unused
[[allow]]
what = "unread_input"
names = ["sym_data[23]", "sym_data[24]", "sym_data[25]", "sym_data[26]", "sym_data[27]", "sym_data[28]", "sym_data[29]",
         "sym_data[30]", "sym_data[31]", "tap_data[61]", "tap_data[62]", "tap_data[63]"]
reason = "reserved bits of the symbol and tap words, which the interface ignores"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]",
         "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
         "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
         "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable registers, CH_CONFIG, hold two bits, so write data bits 31:2 are never stored"

[[allow]]
what = "constant_output"
names = ["dec_data[14]", "dec_data[15]"]
reason = "bits 15:14 of a decoded byte word are zero"
