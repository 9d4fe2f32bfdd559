# tdfe_engine sign-off

include = "signoff/tdfe_engine.limits.toml"
design = "designs/tdfe_engine.json"

# tools' time-outs, three times the default for 43,000 cells and eight macros
patience = 3

# flow work folder, as make's WORK
[vars]
work = "build/flow"

[files]
synth = "$work/tdfe_engine/results/asap7/tdfe_engine/base/1_2_yosys.v"
odb = "$work/tdfe_engine/results/asap7/tdfe_engine/base/6_final.odb"
gds = "$work/tdfe_engine/results/asap7/tdfe_engine/base/6_final.gds"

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

# supply sources where the top feeds the engine
# The top's M7 straps land on the M6 supply pins by V6 vias every 10.8 um, here at u_engine0's place, and the top's
# drop analysis ends at those vias. Fed over whole M6 pins, the M6 straps between the vias would count at neither level.
sources.VDD = [
  ["M6", 3.16, 1.977], ["M6", 13.96, 1.977], ["M6", 24.76, 1.977], ["M6", 35.56, 1.977], ["M6", 46.36, 1.977], ["M6", 57.16, 1.977], ["M6", 67.96, 1.977], ["M6", 78.76, 1.977], ["M6", 89.56, 1.977], ["M6", 100.36, 1.977],
  ["M6", 111.16, 1.977], ["M6", 121.96, 1.977], ["M6", 132.76, 1.977], ["M6", 143.56, 1.977], ["M6", 154.36, 1.977], ["M6", 165.16, 1.977], ["M6", 175.96, 1.977], ["M6", 186.76, 1.977], ["M6", 197.56, 1.977], ["M6", 208.36, 1.977],
  ["M6", 3.16, 7.377], ["M6", 13.96, 7.377], ["M6", 24.76, 7.377], ["M6", 35.56, 7.377], ["M6", 46.36, 7.377], ["M6", 57.16, 7.377], ["M6", 67.96, 7.377], ["M6", 78.76, 7.377], ["M6", 89.56, 7.377], ["M6", 100.36, 7.377],
  ["M6", 111.16, 7.377], ["M6", 121.96, 7.377], ["M6", 132.76, 7.377], ["M6", 143.56, 7.377], ["M6", 154.36, 7.377], ["M6", 165.16, 7.377], ["M6", 175.96, 7.377], ["M6", 186.76, 7.377], ["M6", 197.56, 7.377], ["M6", 208.36, 7.377],
  ["M6", 3.16, 12.777], ["M6", 13.96, 12.777], ["M6", 24.76, 12.777], ["M6", 35.56, 12.777], ["M6", 46.36, 12.777], ["M6", 57.16, 12.777], ["M6", 67.96, 12.777], ["M6", 78.76, 12.777], ["M6", 89.56, 12.777], ["M6", 100.36, 12.777],
  ["M6", 111.16, 12.777], ["M6", 121.96, 12.777], ["M6", 132.76, 12.777], ["M6", 143.56, 12.777], ["M6", 154.36, 12.777], ["M6", 165.16, 12.777], ["M6", 175.96, 12.777], ["M6", 186.76, 12.777], ["M6", 197.56, 12.777], ["M6", 208.36, 12.777],
  ["M6", 3.16, 18.177], ["M6", 13.96, 18.177], ["M6", 24.76, 18.177], ["M6", 35.56, 18.177], ["M6", 46.36, 18.177], ["M6", 57.16, 18.177], ["M6", 67.96, 18.177], ["M6", 78.76, 18.177], ["M6", 89.56, 18.177], ["M6", 100.36, 18.177],
  ["M6", 111.16, 18.177], ["M6", 121.96, 18.177], ["M6", 132.76, 18.177], ["M6", 143.56, 18.177], ["M6", 154.36, 18.177], ["M6", 165.16, 18.177], ["M6", 175.96, 18.177], ["M6", 186.76, 18.177], ["M6", 197.56, 18.177], ["M6", 208.36, 18.177],
  ["M6", 3.16, 23.577], ["M6", 13.96, 23.577], ["M6", 24.76, 23.577], ["M6", 35.56, 23.577], ["M6", 46.36, 23.577], ["M6", 57.16, 23.577], ["M6", 67.96, 23.577], ["M6", 78.76, 23.577], ["M6", 89.56, 23.577], ["M6", 100.36, 23.577],
  ["M6", 111.16, 23.577], ["M6", 121.96, 23.577], ["M6", 132.76, 23.577], ["M6", 143.56, 23.577], ["M6", 154.36, 23.577], ["M6", 165.16, 23.577], ["M6", 175.96, 23.577], ["M6", 186.76, 23.577], ["M6", 197.56, 23.577], ["M6", 208.36, 23.577],
  ["M6", 3.16, 28.977], ["M6", 13.96, 28.977], ["M6", 24.76, 28.977], ["M6", 35.56, 28.977], ["M6", 46.36, 28.977], ["M6", 57.16, 28.977], ["M6", 67.96, 28.977], ["M6", 78.76, 28.977], ["M6", 89.56, 28.977], ["M6", 100.36, 28.977],
  ["M6", 111.16, 28.977], ["M6", 121.96, 28.977], ["M6", 132.76, 28.977], ["M6", 143.56, 28.977], ["M6", 154.36, 28.977], ["M6", 165.16, 28.977], ["M6", 175.96, 28.977], ["M6", 186.76, 28.977], ["M6", 197.56, 28.977], ["M6", 208.36, 28.977],
  ["M6", 3.16, 34.377], ["M6", 13.96, 34.377], ["M6", 24.76, 34.377], ["M6", 35.56, 34.377], ["M6", 46.36, 34.377], ["M6", 57.16, 34.377], ["M6", 67.96, 34.377], ["M6", 78.76, 34.377], ["M6", 89.56, 34.377], ["M6", 100.36, 34.377],
  ["M6", 111.16, 34.377], ["M6", 121.96, 34.377], ["M6", 132.76, 34.377], ["M6", 143.56, 34.377], ["M6", 154.36, 34.377], ["M6", 165.16, 34.377], ["M6", 175.96, 34.377], ["M6", 186.76, 34.377], ["M6", 197.56, 34.377], ["M6", 208.36, 34.377],
  ["M6", 3.16, 39.777], ["M6", 13.96, 39.777], ["M6", 24.76, 39.777], ["M6", 35.56, 39.777], ["M6", 46.36, 39.777], ["M6", 57.16, 39.777], ["M6", 67.96, 39.777], ["M6", 78.76, 39.777], ["M6", 89.56, 39.777], ["M6", 100.36, 39.777],
  ["M6", 111.16, 39.777], ["M6", 121.96, 39.777], ["M6", 132.76, 39.777], ["M6", 143.56, 39.777], ["M6", 154.36, 39.777], ["M6", 165.16, 39.777], ["M6", 175.96, 39.777], ["M6", 186.76, 39.777], ["M6", 197.56, 39.777], ["M6", 208.36, 39.777],
  ["M6", 3.16, 45.177], ["M6", 13.96, 45.177], ["M6", 24.76, 45.177], ["M6", 35.56, 45.177], ["M6", 46.36, 45.177], ["M6", 57.16, 45.177], ["M6", 67.96, 45.177], ["M6", 78.76, 45.177], ["M6", 89.56, 45.177], ["M6", 100.36, 45.177],
  ["M6", 111.16, 45.177], ["M6", 121.96, 45.177], ["M6", 132.76, 45.177], ["M6", 143.56, 45.177], ["M6", 154.36, 45.177], ["M6", 165.16, 45.177], ["M6", 175.96, 45.177], ["M6", 186.76, 45.177], ["M6", 197.56, 45.177], ["M6", 208.36, 45.177],
  ["M6", 3.16, 50.577], ["M6", 13.96, 50.577], ["M6", 24.76, 50.577], ["M6", 35.56, 50.577], ["M6", 46.36, 50.577], ["M6", 57.16, 50.577], ["M6", 67.96, 50.577], ["M6", 78.76, 50.577], ["M6", 89.56, 50.577], ["M6", 100.36, 50.577],
  ["M6", 111.16, 50.577], ["M6", 121.96, 50.577], ["M6", 132.76, 50.577], ["M6", 143.56, 50.577], ["M6", 154.36, 50.577], ["M6", 165.16, 50.577], ["M6", 175.96, 50.577], ["M6", 186.76, 50.577], ["M6", 197.56, 50.577], ["M6", 208.36, 50.577],
  ["M6", 3.16, 55.977], ["M6", 13.96, 55.977], ["M6", 24.76, 55.977], ["M6", 35.56, 55.977], ["M6", 46.36, 55.977], ["M6", 57.16, 55.977], ["M6", 67.96, 55.977], ["M6", 78.76, 55.977], ["M6", 89.56, 55.977], ["M6", 100.36, 55.977],
  ["M6", 111.16, 55.977], ["M6", 121.96, 55.977], ["M6", 132.76, 55.977], ["M6", 143.56, 55.977], ["M6", 154.36, 55.977], ["M6", 165.16, 55.977], ["M6", 175.96, 55.977], ["M6", 186.76, 55.977], ["M6", 197.56, 55.977], ["M6", 208.36, 55.977],
  ["M6", 3.16, 61.377], ["M6", 13.96, 61.377], ["M6", 24.76, 61.377], ["M6", 35.56, 61.377], ["M6", 46.36, 61.377], ["M6", 57.16, 61.377], ["M6", 67.96, 61.377], ["M6", 78.76, 61.377], ["M6", 89.56, 61.377], ["M6", 100.36, 61.377],
  ["M6", 111.16, 61.377], ["M6", 121.96, 61.377], ["M6", 132.76, 61.377], ["M6", 143.56, 61.377], ["M6", 154.36, 61.377], ["M6", 165.16, 61.377], ["M6", 175.96, 61.377], ["M6", 186.76, 61.377], ["M6", 197.56, 61.377], ["M6", 208.36, 61.377],
  ["M6", 3.16, 66.777], ["M6", 13.96, 66.777], ["M6", 24.76, 66.777], ["M6", 35.56, 66.777], ["M6", 46.36, 66.777], ["M6", 57.16, 66.777], ["M6", 67.96, 66.777], ["M6", 78.76, 66.777], ["M6", 89.56, 66.777], ["M6", 100.36, 66.777],
  ["M6", 111.16, 66.777], ["M6", 121.96, 66.777], ["M6", 132.76, 66.777], ["M6", 143.56, 66.777], ["M6", 154.36, 66.777], ["M6", 165.16, 66.777], ["M6", 175.96, 66.777], ["M6", 186.76, 66.777], ["M6", 197.56, 66.777], ["M6", 208.36, 66.777],
  ["M6", 3.16, 72.177], ["M6", 13.96, 72.177], ["M6", 24.76, 72.177], ["M6", 35.56, 72.177], ["M6", 46.36, 72.177], ["M6", 57.16, 72.177], ["M6", 67.96, 72.177], ["M6", 78.76, 72.177], ["M6", 89.56, 72.177], ["M6", 100.36, 72.177],
  ["M6", 111.16, 72.177], ["M6", 121.96, 72.177], ["M6", 132.76, 72.177], ["M6", 143.56, 72.177], ["M6", 154.36, 72.177], ["M6", 165.16, 72.177], ["M6", 175.96, 72.177], ["M6", 186.76, 72.177], ["M6", 197.56, 72.177], ["M6", 208.36, 72.177],
  ["M6", 3.16, 77.577], ["M6", 13.96, 77.577], ["M6", 24.76, 77.577], ["M6", 35.56, 77.577], ["M6", 46.36, 77.577], ["M6", 57.16, 77.577], ["M6", 67.96, 77.577], ["M6", 78.76, 77.577], ["M6", 89.56, 77.577], ["M6", 100.36, 77.577],
  ["M6", 111.16, 77.577], ["M6", 121.96, 77.577], ["M6", 132.76, 77.577], ["M6", 143.56, 77.577], ["M6", 154.36, 77.577], ["M6", 165.16, 77.577], ["M6", 175.96, 77.577], ["M6", 186.76, 77.577], ["M6", 197.56, 77.577], ["M6", 208.36, 77.577],
  ["M6", 3.16, 82.977], ["M6", 13.96, 82.977], ["M6", 24.76, 82.977], ["M6", 35.56, 82.977], ["M6", 46.36, 82.977], ["M6", 57.16, 82.977], ["M6", 67.96, 82.977], ["M6", 78.76, 82.977], ["M6", 89.56, 82.977], ["M6", 100.36, 82.977],
  ["M6", 111.16, 82.977], ["M6", 121.96, 82.977], ["M6", 132.76, 82.977], ["M6", 143.56, 82.977], ["M6", 154.36, 82.977], ["M6", 165.16, 82.977], ["M6", 175.96, 82.977], ["M6", 186.76, 82.977], ["M6", 197.56, 82.977], ["M6", 208.36, 82.977],
  ["M6", 3.16, 88.377], ["M6", 13.96, 88.377], ["M6", 24.76, 88.377], ["M6", 35.56, 88.377], ["M6", 46.36, 88.377], ["M6", 57.16, 88.377], ["M6", 67.96, 88.377], ["M6", 78.76, 88.377], ["M6", 89.56, 88.377], ["M6", 100.36, 88.377],
  ["M6", 111.16, 88.377], ["M6", 121.96, 88.377], ["M6", 132.76, 88.377], ["M6", 143.56, 88.377], ["M6", 154.36, 88.377], ["M6", 165.16, 88.377], ["M6", 175.96, 88.377], ["M6", 186.76, 88.377], ["M6", 197.56, 88.377], ["M6", 208.36, 88.377],
  ["M6", 3.16, 93.777], ["M6", 13.96, 93.777], ["M6", 24.76, 93.777], ["M6", 35.56, 93.777], ["M6", 46.36, 93.777], ["M6", 57.16, 93.777], ["M6", 67.96, 93.777], ["M6", 78.76, 93.777], ["M6", 89.56, 93.777], ["M6", 100.36, 93.777],
  ["M6", 111.16, 93.777], ["M6", 121.96, 93.777], ["M6", 132.76, 93.777], ["M6", 143.56, 93.777], ["M6", 154.36, 93.777], ["M6", 165.16, 93.777], ["M6", 175.96, 93.777], ["M6", 186.76, 93.777], ["M6", 197.56, 93.777], ["M6", 208.36, 93.777],
  ["M6", 3.16, 99.177], ["M6", 13.96, 99.177], ["M6", 24.76, 99.177], ["M6", 35.56, 99.177], ["M6", 46.36, 99.177], ["M6", 57.16, 99.177], ["M6", 67.96, 99.177], ["M6", 78.76, 99.177], ["M6", 89.56, 99.177], ["M6", 100.36, 99.177],
  ["M6", 111.16, 99.177], ["M6", 121.96, 99.177], ["M6", 132.76, 99.177], ["M6", 143.56, 99.177], ["M6", 154.36, 99.177], ["M6", 165.16, 99.177], ["M6", 175.96, 99.177], ["M6", 186.76, 99.177], ["M6", 197.56, 99.177], ["M6", 208.36, 99.177],
  ["M6", 3.16, 104.577], ["M6", 13.96, 104.577], ["M6", 24.76, 104.577], ["M6", 35.56, 104.577], ["M6", 46.36, 104.577], ["M6", 57.16, 104.577], ["M6", 67.96, 104.577], ["M6", 78.76, 104.577], ["M6", 89.56, 104.577], ["M6", 100.36, 104.577],
  ["M6", 111.16, 104.577], ["M6", 121.96, 104.577], ["M6", 132.76, 104.577], ["M6", 143.56, 104.577], ["M6", 154.36, 104.577], ["M6", 165.16, 104.577], ["M6", 175.96, 104.577], ["M6", 186.76, 104.577], ["M6", 197.56, 104.577], ["M6", 208.36, 104.577],
  ["M6", 3.16, 109.977], ["M6", 13.96, 109.977], ["M6", 24.76, 109.977], ["M6", 35.56, 109.977], ["M6", 46.36, 109.977], ["M6", 57.16, 109.977], ["M6", 67.96, 109.977], ["M6", 78.76, 109.977], ["M6", 89.56, 109.977], ["M6", 100.36, 109.977],
  ["M6", 111.16, 109.977], ["M6", 121.96, 109.977], ["M6", 132.76, 109.977], ["M6", 143.56, 109.977], ["M6", 154.36, 109.977], ["M6", 165.16, 109.977], ["M6", 175.96, 109.977], ["M6", 186.76, 109.977], ["M6", 197.56, 109.977], ["M6", 208.36, 109.977],
  ["M6", 3.16, 115.377], ["M6", 13.96, 115.377], ["M6", 24.76, 115.377], ["M6", 35.56, 115.377], ["M6", 46.36, 115.377], ["M6", 57.16, 115.377], ["M6", 67.96, 115.377], ["M6", 78.76, 115.377], ["M6", 89.56, 115.377], ["M6", 100.36, 115.377],
  ["M6", 111.16, 115.377], ["M6", 121.96, 115.377], ["M6", 132.76, 115.377], ["M6", 143.56, 115.377], ["M6", 154.36, 115.377], ["M6", 165.16, 115.377], ["M6", 175.96, 115.377], ["M6", 186.76, 115.377], ["M6", 197.56, 115.377], ["M6", 208.36, 115.377]
]
sources.VSS = [
  ["M6", 1.976, 1.593], ["M6", 12.776, 1.593], ["M6", 23.576, 1.593], ["M6", 34.376, 1.593], ["M6", 45.176, 1.593], ["M6", 55.976, 1.593], ["M6", 66.776, 1.593], ["M6", 77.576, 1.593], ["M6", 88.376, 1.593], ["M6", 99.176, 1.593],
  ["M6", 109.976, 1.593], ["M6", 120.776, 1.593], ["M6", 131.576, 1.593], ["M6", 142.376, 1.593], ["M6", 153.176, 1.593], ["M6", 163.976, 1.593], ["M6", 174.776, 1.593], ["M6", 185.576, 1.593], ["M6", 196.376, 1.593], ["M6", 207.176, 1.593],
  ["M6", 1.976, 6.993], ["M6", 12.776, 6.993], ["M6", 23.576, 6.993], ["M6", 34.376, 6.993], ["M6", 45.176, 6.993], ["M6", 55.976, 6.993], ["M6", 66.776, 6.993], ["M6", 77.576, 6.993], ["M6", 88.376, 6.993], ["M6", 99.176, 6.993],
  ["M6", 109.976, 6.993], ["M6", 120.776, 6.993], ["M6", 131.576, 6.993], ["M6", 142.376, 6.993], ["M6", 153.176, 6.993], ["M6", 163.976, 6.993], ["M6", 174.776, 6.993], ["M6", 185.576, 6.993], ["M6", 196.376, 6.993], ["M6", 207.176, 6.993],
  ["M6", 1.976, 12.393], ["M6", 12.776, 12.393], ["M6", 23.576, 12.393], ["M6", 34.376, 12.393], ["M6", 45.176, 12.393], ["M6", 55.976, 12.393], ["M6", 66.776, 12.393], ["M6", 77.576, 12.393], ["M6", 88.376, 12.393], ["M6", 99.176, 12.393],
  ["M6", 109.976, 12.393], ["M6", 120.776, 12.393], ["M6", 131.576, 12.393], ["M6", 142.376, 12.393], ["M6", 153.176, 12.393], ["M6", 163.976, 12.393], ["M6", 174.776, 12.393], ["M6", 185.576, 12.393], ["M6", 196.376, 12.393], ["M6", 207.176, 12.393],
  ["M6", 1.976, 17.793], ["M6", 12.776, 17.793], ["M6", 23.576, 17.793], ["M6", 34.376, 17.793], ["M6", 45.176, 17.793], ["M6", 55.976, 17.793], ["M6", 66.776, 17.793], ["M6", 77.576, 17.793], ["M6", 88.376, 17.793], ["M6", 99.176, 17.793],
  ["M6", 109.976, 17.793], ["M6", 120.776, 17.793], ["M6", 131.576, 17.793], ["M6", 142.376, 17.793], ["M6", 153.176, 17.793], ["M6", 163.976, 17.793], ["M6", 174.776, 17.793], ["M6", 185.576, 17.793], ["M6", 196.376, 17.793], ["M6", 207.176, 17.793],
  ["M6", 1.976, 23.193], ["M6", 12.776, 23.193], ["M6", 23.576, 23.193], ["M6", 34.376, 23.193], ["M6", 45.176, 23.193], ["M6", 55.976, 23.193], ["M6", 66.776, 23.193], ["M6", 77.576, 23.193], ["M6", 88.376, 23.193], ["M6", 99.176, 23.193],
  ["M6", 109.976, 23.193], ["M6", 120.776, 23.193], ["M6", 131.576, 23.193], ["M6", 142.376, 23.193], ["M6", 153.176, 23.193], ["M6", 163.976, 23.193], ["M6", 174.776, 23.193], ["M6", 185.576, 23.193], ["M6", 196.376, 23.193], ["M6", 207.176, 23.193],
  ["M6", 1.976, 28.593], ["M6", 12.776, 28.593], ["M6", 23.576, 28.593], ["M6", 34.376, 28.593], ["M6", 45.176, 28.593], ["M6", 55.976, 28.593], ["M6", 66.776, 28.593], ["M6", 77.576, 28.593], ["M6", 88.376, 28.593], ["M6", 99.176, 28.593],
  ["M6", 109.976, 28.593], ["M6", 120.776, 28.593], ["M6", 131.576, 28.593], ["M6", 142.376, 28.593], ["M6", 153.176, 28.593], ["M6", 163.976, 28.593], ["M6", 174.776, 28.593], ["M6", 185.576, 28.593], ["M6", 196.376, 28.593], ["M6", 207.176, 28.593],
  ["M6", 1.976, 33.993], ["M6", 12.776, 33.993], ["M6", 23.576, 33.993], ["M6", 34.376, 33.993], ["M6", 45.176, 33.993], ["M6", 55.976, 33.993], ["M6", 66.776, 33.993], ["M6", 77.576, 33.993], ["M6", 88.376, 33.993], ["M6", 99.176, 33.993],
  ["M6", 109.976, 33.993], ["M6", 120.776, 33.993], ["M6", 131.576, 33.993], ["M6", 142.376, 33.993], ["M6", 153.176, 33.993], ["M6", 163.976, 33.993], ["M6", 174.776, 33.993], ["M6", 185.576, 33.993], ["M6", 196.376, 33.993], ["M6", 207.176, 33.993],
  ["M6", 1.976, 39.393], ["M6", 12.776, 39.393], ["M6", 23.576, 39.393], ["M6", 34.376, 39.393], ["M6", 45.176, 39.393], ["M6", 55.976, 39.393], ["M6", 66.776, 39.393], ["M6", 77.576, 39.393], ["M6", 88.376, 39.393], ["M6", 99.176, 39.393],
  ["M6", 109.976, 39.393], ["M6", 120.776, 39.393], ["M6", 131.576, 39.393], ["M6", 142.376, 39.393], ["M6", 153.176, 39.393], ["M6", 163.976, 39.393], ["M6", 174.776, 39.393], ["M6", 185.576, 39.393], ["M6", 196.376, 39.393], ["M6", 207.176, 39.393],
  ["M6", 1.976, 44.793], ["M6", 12.776, 44.793], ["M6", 23.576, 44.793], ["M6", 34.376, 44.793], ["M6", 45.176, 44.793], ["M6", 55.976, 44.793], ["M6", 66.776, 44.793], ["M6", 77.576, 44.793], ["M6", 88.376, 44.793], ["M6", 99.176, 44.793],
  ["M6", 109.976, 44.793], ["M6", 120.776, 44.793], ["M6", 131.576, 44.793], ["M6", 142.376, 44.793], ["M6", 153.176, 44.793], ["M6", 163.976, 44.793], ["M6", 174.776, 44.793], ["M6", 185.576, 44.793], ["M6", 196.376, 44.793], ["M6", 207.176, 44.793],
  ["M6", 1.976, 50.193], ["M6", 12.776, 50.193], ["M6", 23.576, 50.193], ["M6", 34.376, 50.193], ["M6", 45.176, 50.193], ["M6", 55.976, 50.193], ["M6", 66.776, 50.193], ["M6", 77.576, 50.193], ["M6", 88.376, 50.193], ["M6", 99.176, 50.193],
  ["M6", 109.976, 50.193], ["M6", 120.776, 50.193], ["M6", 131.576, 50.193], ["M6", 142.376, 50.193], ["M6", 153.176, 50.193], ["M6", 163.976, 50.193], ["M6", 174.776, 50.193], ["M6", 185.576, 50.193], ["M6", 196.376, 50.193], ["M6", 207.176, 50.193],
  ["M6", 1.976, 55.593], ["M6", 12.776, 55.593], ["M6", 23.576, 55.593], ["M6", 34.376, 55.593], ["M6", 45.176, 55.593], ["M6", 55.976, 55.593], ["M6", 66.776, 55.593], ["M6", 77.576, 55.593], ["M6", 88.376, 55.593], ["M6", 99.176, 55.593],
  ["M6", 109.976, 55.593], ["M6", 120.776, 55.593], ["M6", 131.576, 55.593], ["M6", 142.376, 55.593], ["M6", 153.176, 55.593], ["M6", 163.976, 55.593], ["M6", 174.776, 55.593], ["M6", 185.576, 55.593], ["M6", 196.376, 55.593], ["M6", 207.176, 55.593],
  ["M6", 1.976, 60.993], ["M6", 12.776, 60.993], ["M6", 23.576, 60.993], ["M6", 34.376, 60.993], ["M6", 45.176, 60.993], ["M6", 55.976, 60.993], ["M6", 66.776, 60.993], ["M6", 77.576, 60.993], ["M6", 88.376, 60.993], ["M6", 99.176, 60.993],
  ["M6", 109.976, 60.993], ["M6", 120.776, 60.993], ["M6", 131.576, 60.993], ["M6", 142.376, 60.993], ["M6", 153.176, 60.993], ["M6", 163.976, 60.993], ["M6", 174.776, 60.993], ["M6", 185.576, 60.993], ["M6", 196.376, 60.993], ["M6", 207.176, 60.993],
  ["M6", 1.976, 66.393], ["M6", 12.776, 66.393], ["M6", 23.576, 66.393], ["M6", 34.376, 66.393], ["M6", 45.176, 66.393], ["M6", 55.976, 66.393], ["M6", 66.776, 66.393], ["M6", 77.576, 66.393], ["M6", 88.376, 66.393], ["M6", 99.176, 66.393],
  ["M6", 109.976, 66.393], ["M6", 120.776, 66.393], ["M6", 131.576, 66.393], ["M6", 142.376, 66.393], ["M6", 153.176, 66.393], ["M6", 163.976, 66.393], ["M6", 174.776, 66.393], ["M6", 185.576, 66.393], ["M6", 196.376, 66.393], ["M6", 207.176, 66.393],
  ["M6", 1.976, 71.793], ["M6", 12.776, 71.793], ["M6", 23.576, 71.793], ["M6", 34.376, 71.793], ["M6", 45.176, 71.793], ["M6", 55.976, 71.793], ["M6", 66.776, 71.793], ["M6", 77.576, 71.793], ["M6", 88.376, 71.793], ["M6", 99.176, 71.793],
  ["M6", 109.976, 71.793], ["M6", 120.776, 71.793], ["M6", 131.576, 71.793], ["M6", 142.376, 71.793], ["M6", 153.176, 71.793], ["M6", 163.976, 71.793], ["M6", 174.776, 71.793], ["M6", 185.576, 71.793], ["M6", 196.376, 71.793], ["M6", 207.176, 71.793],
  ["M6", 1.976, 77.193], ["M6", 12.776, 77.193], ["M6", 23.576, 77.193], ["M6", 34.376, 77.193], ["M6", 45.176, 77.193], ["M6", 55.976, 77.193], ["M6", 66.776, 77.193], ["M6", 77.576, 77.193], ["M6", 88.376, 77.193], ["M6", 99.176, 77.193],
  ["M6", 109.976, 77.193], ["M6", 120.776, 77.193], ["M6", 131.576, 77.193], ["M6", 142.376, 77.193], ["M6", 153.176, 77.193], ["M6", 163.976, 77.193], ["M6", 174.776, 77.193], ["M6", 185.576, 77.193], ["M6", 196.376, 77.193], ["M6", 207.176, 77.193],
  ["M6", 1.976, 82.593], ["M6", 12.776, 82.593], ["M6", 23.576, 82.593], ["M6", 34.376, 82.593], ["M6", 45.176, 82.593], ["M6", 55.976, 82.593], ["M6", 66.776, 82.593], ["M6", 77.576, 82.593], ["M6", 88.376, 82.593], ["M6", 99.176, 82.593],
  ["M6", 109.976, 82.593], ["M6", 120.776, 82.593], ["M6", 131.576, 82.593], ["M6", 142.376, 82.593], ["M6", 153.176, 82.593], ["M6", 163.976, 82.593], ["M6", 174.776, 82.593], ["M6", 185.576, 82.593], ["M6", 196.376, 82.593], ["M6", 207.176, 82.593],
  ["M6", 1.976, 87.993], ["M6", 12.776, 87.993], ["M6", 23.576, 87.993], ["M6", 34.376, 87.993], ["M6", 45.176, 87.993], ["M6", 55.976, 87.993], ["M6", 66.776, 87.993], ["M6", 77.576, 87.993], ["M6", 88.376, 87.993], ["M6", 99.176, 87.993],
  ["M6", 109.976, 87.993], ["M6", 120.776, 87.993], ["M6", 131.576, 87.993], ["M6", 142.376, 87.993], ["M6", 153.176, 87.993], ["M6", 163.976, 87.993], ["M6", 174.776, 87.993], ["M6", 185.576, 87.993], ["M6", 196.376, 87.993], ["M6", 207.176, 87.993],
  ["M6", 1.976, 93.393], ["M6", 12.776, 93.393], ["M6", 23.576, 93.393], ["M6", 34.376, 93.393], ["M6", 45.176, 93.393], ["M6", 55.976, 93.393], ["M6", 66.776, 93.393], ["M6", 77.576, 93.393], ["M6", 88.376, 93.393], ["M6", 99.176, 93.393],
  ["M6", 109.976, 93.393], ["M6", 120.776, 93.393], ["M6", 131.576, 93.393], ["M6", 142.376, 93.393], ["M6", 153.176, 93.393], ["M6", 163.976, 93.393], ["M6", 174.776, 93.393], ["M6", 185.576, 93.393], ["M6", 196.376, 93.393], ["M6", 207.176, 93.393],
  ["M6", 1.976, 98.793], ["M6", 12.776, 98.793], ["M6", 23.576, 98.793], ["M6", 34.376, 98.793], ["M6", 45.176, 98.793], ["M6", 55.976, 98.793], ["M6", 66.776, 98.793], ["M6", 77.576, 98.793], ["M6", 88.376, 98.793], ["M6", 99.176, 98.793],
  ["M6", 109.976, 98.793], ["M6", 120.776, 98.793], ["M6", 131.576, 98.793], ["M6", 142.376, 98.793], ["M6", 153.176, 98.793], ["M6", 163.976, 98.793], ["M6", 174.776, 98.793], ["M6", 185.576, 98.793], ["M6", 196.376, 98.793], ["M6", 207.176, 98.793],
  ["M6", 1.976, 104.193], ["M6", 12.776, 104.193], ["M6", 23.576, 104.193], ["M6", 34.376, 104.193], ["M6", 45.176, 104.193], ["M6", 55.976, 104.193], ["M6", 66.776, 104.193], ["M6", 77.576, 104.193], ["M6", 88.376, 104.193], ["M6", 99.176, 104.193],
  ["M6", 109.976, 104.193], ["M6", 120.776, 104.193], ["M6", 131.576, 104.193], ["M6", 142.376, 104.193], ["M6", 153.176, 104.193], ["M6", 163.976, 104.193], ["M6", 174.776, 104.193], ["M6", 185.576, 104.193], ["M6", 196.376, 104.193], ["M6", 207.176, 104.193],
  ["M6", 1.976, 109.593], ["M6", 12.776, 109.593], ["M6", 23.576, 109.593], ["M6", 34.376, 109.593], ["M6", 45.176, 109.593], ["M6", 55.976, 109.593], ["M6", 66.776, 109.593], ["M6", 77.576, 109.593], ["M6", 88.376, 109.593], ["M6", 99.176, 109.593],
  ["M6", 109.976, 109.593], ["M6", 120.776, 109.593], ["M6", 131.576, 109.593], ["M6", 142.376, 109.593], ["M6", 153.176, 109.593], ["M6", 163.976, 109.593], ["M6", 174.776, 109.593], ["M6", 185.576, 109.593], ["M6", 196.376, 109.593], ["M6", 207.176, 109.593],
  ["M6", 1.976, 114.993], ["M6", 12.776, 114.993], ["M6", 23.576, 114.993], ["M6", 34.376, 114.993], ["M6", 45.176, 114.993], ["M6", 55.976, 114.993], ["M6", 66.776, 114.993], ["M6", 77.576, 114.993], ["M6", 88.376, 114.993], ["M6", 99.176, 114.993],
  ["M6", 109.976, 114.993], ["M6", 120.776, 114.993], ["M6", 131.576, 114.993], ["M6", 142.376, 114.993], ["M6", 153.176, 114.993], ["M6", 163.976, 114.993], ["M6", 174.776, 114.993], ["M6", 185.576, 114.993], ["M6", 196.376, 114.993], ["M6", 207.176, 114.993]
]
