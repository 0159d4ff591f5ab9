{
  "top": "mle",
  "files": [
    "rtl/mle_clock_gate.sv",
    "rtl/mle_entry_compare.sv",
    "rtl/mle_event_queue.sv",
    "rtl/mle_fifo.sv",
    "rtl/mle_hash.sv",
    "rtl/mle_offset_update.sv",
    "rtl/mle_oldest_select.sv",
    "rtl/mle_pipeline.sv",
    "rtl/mle_regs.sv",
    "rtl/mle_renumber.sv",
    "rtl/mle_reservation.sv",
    "rtl/mle_reset_sync.sv",
    "rtl/mle_ring_node.sv",
    "rtl/mle_skid.sv",
    "rtl/mle_slot_flags.sv",
    "rtl/mle_sram_bank.sv",
    "rtl/mle_sram_table.sv",
    "rtl/mle_sync.sv",
    "rtl/mle_tracker.sv",
    "rtl/mle_wildcard_list.sv",
    "rtl/mle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.067,
      "target_ns": 1.067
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
    "top": "mle_tb",
    "files": [
      "tb/mle_ref_pkg.sv",
      "tb/mle_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=latency +then=renumber_end +part=move",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order +then=sequence_order",
      "+test=overflow",
      "+test=completions",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=registers",
      "+test=backpressure",
      "+test=exhaustion"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mle_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mle_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
