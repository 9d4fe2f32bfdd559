# tdfe sign-off

include = "signoff/tdfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/tdfe/results/asap7/tdfe/base/1_2_yosys.v"
odb = "build/flow/tdfe/results/asap7/tdfe/base/6_final.odb"
gds = "build/flow/tdfe/results/asap7/tdfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/tdfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tdfe/shift.sdc"]

# the hardened engine, four copies
[[macro]]
name = "tdfe_engine"
lef = "build/flow/tdfe_engine/views/tdfe_engine.lef"
gds = "build/flow/tdfe_engine/results/asap7/tdfe_engine/base/6_final.gds"
lib = { slow = "build/flow/tdfe_engine/views/tdfe_engine_slow.lib", typical = "build/flow/tdfe_engine/views/tdfe_engine_typical.lib", fast = "build/flow/tdfe_engine/views/tdfe_engine_fast.lib" }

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added after synthesis"

# resets from outside pins, each into its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, released by one reset synchronizer per domain"
