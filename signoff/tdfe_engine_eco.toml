# tdfe_engine sign-off after the kit update

include = ["signoff/tdfe_engine.limits.toml", "signoff/tdfe_engine.feeds.toml"]
design = "designs/tdfe_engine.json"
name = "tdfe_engine-$variant"

# tools' time-outs, three times the default for 43,000 cells and eight macros
patience = 3

# flow work folder, as make's WORK; the ECO's flow variant, and the frozen database it starts from (the timing ECO's)
[vars]
work = "build/flow"
variant = "kitupdate"
frozen = "build/flow/tdfe_engine/results/asap7/tdfe_engine/eco/6_final.odb"
rules = "build/flow/kit_update/rcx_scaled.rules"

[files]
synth = "$work/tdfe_engine/results/asap7/tdfe_engine/base/1_2_yosys.v"
odb = "$work/tdfe_engine/results/asap7/tdfe_engine/$variant/6_final.odb"
gds = "$work/tdfe_engine/results/asap7/tdfe_engine/$variant/6_final.gds"

# Every corner is extracted with the kit update's rules, the kit's with M1 to M4 capacitance times 1.10, which the
# build writes with scripts/kit_update/rules.tcl.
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

# The outline, pins and ports stand as frozen, and the logic changes only by swaps, sizes and buffers.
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

# at most one point of utilization (266 um2 of the 26,631 um2 core) in new cells, counted as BUFx2 (0.0729 um2)
[[goal]]
figure = "cells_added"
max = 3650

# within one point of the specification's 52%
[[goal]]
figure = "utilisation_pct"
min = 51
max = 53

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["flow/tdfe_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tdfe_engine/shift.sdc"]

# macros, by their own simulation models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the top's staging macro, for the bench that tests the engine in place
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# port budgets, half of each period on either side of the boundary
# The top registers every engine port next to its own pin, one stage above the engine, so half of the
# period covers that register's clock-to-output and the wire down to the engine's north edge. In shift
# the tester holds these ports, and the SDC gives them half of the shift period.
[[timing.port]]
name = "sym_*"
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "tap_*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.555]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.555]

[[timing.port]]
name = "err_*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# synchronized resets from the top, the front-end pair at the front-end period
[[timing.port]]
name = "rst_fe_n"
input_ns = [0.0, 0.833]

[[timing.port]]
name = "rst_link_fe_n"
input_ns = [0.0, 0.833]

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.555]

# scan, idle in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# symbol buffer crossings
# Synthesis shares the top bit of each Gray pointer with the binary count beside it, so the count's bit 6
# appears as a source too.
[[crossing]]
scheme = "synchroniser"
from = ["u_symbol_buffer.g_read[*].gray", "u_symbol_buffer.g_write[*].gray", "u_symbol_buffer.g_read[*].count",
        "u_symbol_buffer.g_write[*].count", "u_sequencer.ready"]
reason = "Gray pointers of the eight symbol FIFOs and the core's ready level, each into a two-stage synchronizer"

# record bits that the top fills or that are zero
[[allow]]
what = "constant_output"
names = ["err_data[25]", "err_data[26]", "err_data[27]", "err_data[28]", "err_data[29]", "err_data[30]",
         "err_data[31]", "dec_data[11]", "dec_data[12]", "dec_data[14]", "dec_data[15]"]
reason = "the engine's channel number has three bits, so the top adds bits 26:25 of an error record and 12:11 of a decoded byte, and the bits above them are zero"

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis"

# power over the workload's throughput window, without its start-up and drain
[power]
workload = "test=workload"
from_ns = 14200
to_ns = 156000

# Supply sources are where the top feeds the engine, one at each V6 via by which the top's M7 straps land on the
# M6 supply pins (signoff/tdfe_engine.feeds.toml, written by make feeds). The top's drop analysis ends at those
# vias. Fed over whole M6 pins, the M6 straps between the vias would count at neither level.
