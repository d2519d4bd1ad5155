{
  "top": "task_manager",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/core_port.sv",
    "rtl/crossbar.sv",
    "rtl/counter_bank.sv",
    "rtl/successor_walker.sv",
    "rtl/key_directory.sv",
    "rtl/dispatch.sv",
    "rtl/migration.sv",
    "rtl/config_ring.sv",
    "rtl/task_manager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "task_manager_tb",
    "files": [
      "model/task_manager_model.sv",
      "tb/task_manager_bench.sv",
      "tb/task_manager_coverage.sv",
      "tb/task_manager_suite.sv",
      "tb/task_manager_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=limits",
      "+test=errors",
      "+test=keys",
      "+test=review",
      "+test=network",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +verilator+rand+reset+1",
      "+test=cases",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/task_manager_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
