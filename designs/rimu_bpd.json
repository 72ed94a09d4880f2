{
  "top": "rimu_bpd",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0,  "target_ns": 10.0},
    {"port": "tck",      "period_ns": 40.0,  "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n",     "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rimu_bpd_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=framing",
                 "+test=registers",
                 "+test=reset_all +seed=1",
                 "+test=reset_sweep",
                 "+test=read_cut",
                 "+test=mbist",
                 "+test=mbist +fault_engine=u_engine_5 +fault_macro=u_msg_1",
                 "+test=mbist +fault_engine=u_engine_2 +fault_macro=u_post_3 +fault_kind=write_disturb",
                 "+test=test_mode"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32", "rimu_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/rimu_bpd.mk", "sdc": ["constraints/rimu_bpd.sdc"]},
  "goal": {"figure": "bench_window_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
