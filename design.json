{
  "top": "tdfe",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fe", "period_ns": 1.666, "target_ns": 1.666},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fe_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tdfe_tb",
    "files": ["tb/tdfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_fe", "+test=reset_reg",
                 "+test=stall", "+test=commit_registers", "+test=directed",
                 "+test=counters", "+test=scheduling,burst_limit", "+test=queues", "+test=edges",
                 "+test=reset_pulse,reset_set_end"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdfe_model.py",
  "macros": ["tdfe_engine", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/tdfe/config.mk", "sdc": ["flow/tdfe/func.sdc"]},
  "goal": {"figure": "bench_engine_msym_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
