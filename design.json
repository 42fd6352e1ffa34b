{
  "top": "mfib",
  "files": ["rtl/mfib_sync.v", "rtl/mfib_clock_gate.v", "rtl/mfib_leaf_gate.v", "rtl/mfib_node_ram.v", "rtl/mfib_entry_ram.v",
            "rtl/mfib_level.v", "rtl/mfib_lane.v", "rtl/mfib_part.v",
            "rtl/mfib_punt_ram.v", "rtl/mfib_reset.v", "rtl/mfib_bridge.v", "rtl/mfib_ring_master.v",
            "rtl/mfib_write_sched.v", "rtl/mfib_write_trunk.v", "rtl/mfib_counters.v", "rtl/mfib_stats.v",
            "rtl/mfib_punt.v", "rtl/mfib.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
             {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "mfib_tb", "files": ["model/mfib_model_pkg.sv", "tb/mfib_tb.sv"], "inc": ["tb"], "data": [],
            "seconds": 40,
            "plusargs": ["+test=routes +seed=1", "+test=writes +seed=2", "+test=idle +seed=3",
                         "+test=core_reset +seed=4", "+test=ring_reset +seed=5",
                         "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
                         "+test=punt +seed=7", "+test=workload +seed=8", "+test=nodes +seed=9",
                         "+test=idle_reset +seed=10", "+test=write_landing +seed=11"]},
  "spec": "doc/plan.rst",
  "model": "model/mfib_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64", "mfib_part"],
  "platform": "asap7",
  "flow": {"config": "flow/mfib/config.mk", "sdc": ["constraints/mfib.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
