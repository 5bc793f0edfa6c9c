{
  "top": "rx_deaggregator",
  "files": [
    "rtl/rx_deaggregator_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/frame_input.sv",
    "rtl/boundary_tracker.sv",
    "rtl/reorder_buffer.sv",
    "rtl/descriptor_store.sv",
    "rtl/release_cursor.sv",
    "rtl/slot_tracker.sv",
    "rtl/release_engine.sv",
    "rtl/grant_allocator.sv",
    "rtl/ordering_engine.sv",
    "rtl/realigner_staging.sv",
    "rtl/issue_realigner.sv",
    "rtl/ack_crossing.sv",
    "rtl/register_port.sv",
    "rtl/rx_deaggregator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "txf_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "txf_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rx_deaggregator_tb",
    "files": [
      "tb/rx_deaggregator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short_frames",
      "+test=nonposted_hold",
      "+test=posted_hold +then=posted_stream",
      "+test=resets",
      "+test=credit_start +then=idle_grants",
      "+test=window +then=slow_framer",
      "+test=registers",
      "+test=review_a +then=one_unit_stream",
      "+test=review_b",
      "+test=review_e",
      "+test=four_starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rx_deaggregator_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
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
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
