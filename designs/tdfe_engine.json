{
  "top": "tdfe_engine",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fe", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_fe_n", "active": "low", "sync": true},
    {"port": "rst_link_core_n", "active": "low", "sync": true},
    {"port": "rst_link_fe_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "tdfe_tb",
    "files": ["rtl/top/*.sv", "tb/tdfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_engine0",
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_fe", "+test=reset_reg",
                 "+test=stall", "+test=commit_registers", "+test=directed",
                 "+test=counters", "+test=scheduling,burst_limit", "+test=queues", "+test=edges",
                 "+test=reset_pulse,reset_set_end"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdfe_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/tdfe_engine/config.mk", "sdc": ["flow/tdfe_engine/func.sdc"]},
  "goal": {"figure": "bench_engine_msym_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
