{
  "top": "qm_top",
  "files": [
    "build/qm_pipe_eco2/src/rtl/qm_pkg.sv",
    "build/qm_pipe_eco2/src/rtl/qm_buckets.sv",
    "build/qm_pipe_eco2/src/rtl/qm_charge_pipe.sv",
    "build/qm_pipe_eco2/src/rtl/qm_charge_queue.sv",
    "build/qm_pipe_eco2/src/rtl/qm_clock_gate.sv",
    "build/qm_pipe_eco2/src/rtl/qm_deficit.sv",
    "build/qm_pipe_eco2/src/rtl/qm_desc_in.sv",
    "build/qm_pipe_eco2/src/rtl/qm_event.sv",
    "build/qm_pipe_eco2/src/rtl/qm_grant_arb.sv",
    "build/qm_pipe_eco2/src/rtl/qm_head_in.sv",
    "build/qm_pipe_eco2/src/rtl/qm_loc_hash.sv",
    "build/qm_pipe_eco2/src/rtl/qm_loc_match.sv",
    "build/qm_pipe_eco2/src/rtl/qm_pipe.sv",
    "build/qm_pipe_eco2/src/rtl/qm_pipe_config.sv",
    "build/qm_pipe_eco2/src/rtl/qm_pipe_ring.sv",
    "build/qm_pipe_eco2/src/rtl/qm_queue_state.sv",
    "build/qm_pipe_eco2/src/rtl/qm_refill.sv",
    "build/qm_pipe_eco2/src/rtl/qm_reset_sync.sv",
    "build/qm_pipe_eco2/src/rtl/qm_rf_128x64.sv",
    "build/qm_pipe_eco2/src/rtl/qm_sched.sv",
    "build/qm_pipe_eco2/src/rtl/qm_shaper.sv",
    "build/qm_pipe_eco2/src/rtl/qm_slice_map.sv",
    "build/qm_pipe_eco2/src/rtl/qm_sram_256x32.sv",
    "build/qm_pipe_eco2/src/rtl/qm_sram_256x64.sv",
    "build/qm_pipe_eco2/src/rtl/qm_sync.sv",
    "build/qm_pipe_eco2/src/rtl/qm_top.sv",
    "build/qm_pipe_eco2/src/rtl/qm_top_ring.sv",
    "build/qm_pipe_eco2/src/rtl/qm_wdrr.sv",
    "build/qm_pipe_eco2/src/rtl/qm_wheel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1764,
      "target_ns": 1.1764
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "qm_tb",
    "files": [
      "build/qm_pipe_eco2/src/rtl/models/fakeram7_256x32.sv",
      "build/qm_pipe_eco2/src/rtl/models/fakeram_256x64.sv",
      "build/qm_pipe_eco2/src/rtl/models/fakeregfile_128x64.sv",
      "build/qm_pipe_eco2/src/tb/qm_tb_pkg.sv",
      "build/qm_pipe_eco2/src/tb/qm_tb_bm.sv",
      "build/qm_pipe_eco2/src/tb/qm_tb_ring.sv",
      "build/qm_pipe_eco2/src/tb/qm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_slice",
      "+test=match",
      "+test=collide",
      "+test=wakeup",
      "+test=shaper",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_reset",
      "+test=zero_weight",
      "+test=ring_traffic",
      "+test=late_charge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/qm_pipe_eco2/src/doc/specification.rst",
  "model": "model/qm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "qm_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm_top/config.mk",
    "sdc": [
      "constraints/qm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
