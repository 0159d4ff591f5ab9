{
  "top": "mle",
  "files": [
    "build/eco2/whole/rtl/mle_clock_gate.sv",
    "build/eco2/whole/rtl/mle_entry_compare.sv",
    "build/eco2/whole/rtl/mle_event_queue.sv",
    "build/eco2/whole/rtl/mle_fifo.sv",
    "build/eco2/whole/rtl/mle_hash.sv",
    "build/eco2/whole/rtl/mle_offset_update.sv",
    "build/eco2/whole/rtl/mle_oldest_select.sv",
    "build/eco2/whole/rtl/mle_pipeline.sv",
    "build/eco2/whole/rtl/mle_regs.sv",
    "build/eco2/whole/rtl/mle_renumber.sv",
    "build/eco2/whole/rtl/mle_reservation.sv",
    "build/eco2/whole/rtl/mle_reset_sync.sv",
    "build/eco2/whole/rtl/mle_ring_node.sv",
    "build/eco2/whole/rtl/mle_skid.sv",
    "build/eco2/whole/rtl/mle_slot_flags.sv",
    "build/eco2/whole/rtl/mle_sram_bank.sv",
    "build/eco2/whole/rtl/mle_sram_table.sv",
    "build/eco2/whole/rtl/mle_sync.sv",
    "build/eco2/whole/rtl/mle_tracker.sv",
    "build/eco2/whole/rtl/mle_wildcard_list.sv",
    "build/eco2/whole/rtl/mle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco2/whole/tb/mle_ref_pkg.sv",
      "build/eco2/whole/tb/mle_tb.sv"
    ],
    "inc": [
      "build/eco2/whole/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=latency +then=renumber_end",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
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
  "model": "build/eco2/whole/tb/mle_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mle_1ghz_func.sdc"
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
