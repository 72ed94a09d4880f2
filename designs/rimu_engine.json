{
  "top": "rimu_engine",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rimu_bpd_tb",
    "instance": "dut.u_engine_0",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=framing",
                 "+test=codes",
                 "+test=overrun",
                 "+test=registers",
                 "+test=resets",
                 "+test=reset_all +seed=1",
                 "+test=reset_sweep",
                 "+test=mbist",
                 "+test=mbist +fault_engine=u_engine_5 +fault_macro=u_msg_1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rimu_engine.mk", "sdc": ["constraints/rimu_engine.sdc"]},
  "goal": {"figure": "bench_window_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
