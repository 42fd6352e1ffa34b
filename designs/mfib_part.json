{
  "top": "mfib_part",
  "files": [
    "rtl/mfib_sync.v",
    "rtl/mfib_clock_gate.v",
    "rtl/mfib_node_ram.v",
    "rtl/mfib_entry_ram.v",
    "rtl/mfib_level.v",
    "rtl/mfib_lane.v",
    "rtl/mfib_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mfib_tb",
    "files": [
      "model/cells/fakeram_256x64.v",
      "model/cells/ICGx4_ASAP7_75t_R.v",
      "rtl/mfib_punt_ram.v",
      "rtl/mfib_reset.v",
      "rtl/mfib_bridge.v",
      "rtl/mfib_ring_master.v",
      "rtl/mfib_write_sched.v",
      "rtl/mfib_write_trunk.v",
      "rtl/mfib_counters.v",
      "rtl/mfib_stats.v",
      "rtl/mfib_leaf_gate.v",
      "rtl/mfib_punt.v",
      "rtl/mfib.v",
      "model/mfib_model_pkg.sv",
      "tb/mfib_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=routes +seed=1",
      "+test=writes +seed=2",
      "+test=idle +seed=3",
      "+test=core_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=punt +seed=7",
      "+test=workload +seed=8",
      "+test=nodes +seed=9",
      "+test=idle_reset +seed=10",
      "+test=write_landing +seed=11"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/mfib_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfib_part/config.mk",
    "sdc": [
      "constraints/mfib_part.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}