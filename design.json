{
  "top": "shispare_la",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/test_clock_mux.sv",
    "rtl/rate_clock_mux.sv",
    "rtl/lane_destripe.sv",
    "rtl/flit_crc.sv",
    "rtl/flit_hold_buffer.sv",
    "rtl/shadow_bank.sv",
    "rtl/shadow_channel.sv",
    "rtl/replay_tracker.sv",
    "rtl/checkpoint_ram.sv",
    "rtl/packet_extractor.sv",
    "rtl/credit_checker.sv",
    "rtl/trace_filter.sv",
    "rtl/trace_record_writer.sv",
    "rtl/trace_fifo_ram.sv",
    "rtl/trace_fifo.sv",
    "rtl/link_direction.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_core_bridge.sv",
    "rtl/core_registers.sv",
    "rtl/event_counters.sv",
    "rtl/shispare_la.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_b",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "trace_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shispare_la_tb",
    "files": [
      "tb/shispare_la_model.sv",
      "tb/shispare_la_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=taploss",
      "+test=window",
      "+test=trace",
      "+test=alignment",
      "+test=resets",
      "+test=apb",
      "+test=rate",
      "+test=search_error",
      "+test=credit_gap",
      "+test=align_record"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/shispare_la_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mode_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
