{
  "top": "npc_engine",
  "files": ["rtl/common/*.v", "rtl/engine/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "npc_cluster_tb",
    "files": ["rtl/top/*.v", "tb/npc_tb_*.sv", "tb/npc_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_engine0",
    "plusargs": ["+test=workload", "+test=mixed", "+test=backpressure", "+test=latency_min",
                 "+test=latency_max", "+test=isa", "+test=errors", "+test=reset_core",
                 "+test=reset_apb", "+test=apb", "+test=malformed", "+test=slots"]
  },
  "spec": "doc/specification.rst",
  "model": "model/npc_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/npc_engine.mk",
           "sdc": ["constraints/npc_engine_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Understanding Network Processors"]}
}
