{
  "top": "psc",
  "files": [
    "rtl/psc_reset_sync.sv",
    "rtl/psc_sync.sv",
    "rtl/psc_clock_gate.sv",
    "rtl/psc_tag_ram.sv",
    "rtl/psc_data_ram.sv",
    "rtl/psc_regfile.sv",
    "rtl/psc_req.sv",
    "rtl/psc_scoreboard.sv",
    "rtl/psc_lookup.sv",
    "rtl/psc_miss.sv",
    "rtl/psc_aligner.sv",
    "rtl/psc_expander.sv",
    "rtl/psc_image_store_queue.sv",
    "rtl/psc_image_store.sv",
    "rtl/psc_credit_counter.sv",
    "rtl/psc_drain.sv",
    "rtl/psc_config.sv",
    "rtl/psc_ring.sv",
    "rtl/psc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "psc_tb",
    "files": [
      "tb/psc_ref.sv",
      "tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss +seed=1",
      "+test=invalidate +seed=2",
      "+test=resources +seed=3",
      "+test=reset +seed=4",
      "+test=ring +seed=5",
      "+test=records +seed=6",
      "+test=deadlock +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=miss +seed=11",
      "+test=reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/psc_ref.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/psc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bind_cycles",
    "claimed": 11
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Generalised parallel bilinear interpolation architecture"
    ]
  }
}