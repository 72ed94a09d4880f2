{
  "top": "rimu_engine",
  "files": ["rtl/common/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rimu_engine_tb",
    "files": ["tb/engine/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=codes",
                 "+test=hazards",
                 "+test=overrun",
                 "+test=rules",
                 "+test=resets",
                 "+test=mbist",
                 "+test=mbist +fault_engine=dut +fault_macro=u_msg_1",
                 "+test=mbist +fault_engine=dut +fault_macro=u_post_2 +fault_kind=write_disturb",
                 "+test=mbist +fault_engine=dut +fault_macro=u_macro",
                 "+test=mbist +fault_engine=dut +fault_macro=u_macro +fault_kind=write_disturb",
                 "+test=streams"]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rimu_engine.mk", "sdc": ["constraints/rimu_engine.sdc"]},
  "goal": {"figure": "bench_window_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
