{
  "top": "qm_top",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm_buckets.sv",
    "rtl/qm_charge_pipe.sv",
    "rtl/qm_charge_queue.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_deficit.sv",
    "rtl/qm_desc_in.sv",
    "rtl/qm_event.sv",
    "rtl/qm_grant_arb.sv",
    "rtl/qm_head_in.sv",
    "rtl/qm_loc_hash.sv",
    "rtl/qm_loc_match.sv",
    "rtl/qm_pipe.sv",
    "rtl/qm_pipe_config.sv",
    "rtl/qm_pipe_ring.sv",
    "rtl/qm_queue_state.sv",
    "rtl/qm_refill.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_rf_128x64.sv",
    "rtl/qm_sched.sv",
    "rtl/qm_shaper.sv",
    "rtl/qm_slice_map.sv",
    "rtl/qm_sram_256x32.sv",
    "rtl/qm_sram_256x64.sv",
    "rtl/qm_sync.sv",
    "rtl/qm_top.sv",
    "rtl/qm_top_ring.sv",
    "rtl/qm_wdrr.sv",
    "rtl/qm_wheel.sv"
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
      "rtl/models/fakeram7_256x32.sv",
      "rtl/models/fakeram_256x64.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "tb/qm_tb_pkg.sv",
      "tb/qm_tb_bm.sv",
      "tb/qm_tb_ring.sv",
      "tb/qm_tb.sv"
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
  "spec": "doc/specification.rst",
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
