{
  "top": "onager_dte",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/link_control.sv",
    "rtl/ahb_registers.sv",
    "rtl/event_counter.sv",
    "rtl/register_block.sv",
    "rtl/datatype_table.sv",
    "rtl/descriptor_queue.sv",
    "rtl/gather_input.sv",
    "rtl/source_staging.sv",
    "rtl/field_walker.sv",
    "rtl/descriptor_sequencer.sv",
    "rtl/byte_crossbar.sv",
    "rtl/conversion_lanes.sv",
    "rtl/funnel_packer.sv",
    "rtl/output_staging.sv",
    "rtl/onager_dte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 5.0,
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "onager_dte_tb",
    "files": [
      "macros/fakeram7_64x256.sv",
      "macros/fakeram7_256x32.sv",
      "tb/onager_dte_tb_pkg.sv",
      "tb/onager_dte_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/conversion_edges.hex"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random,split_chunk +seed=1",
      "+test=random,far_line,field_rate +seed=2",
      "+test=conversion",
      "+test=bank_conflict",
      "+test=backpressure",
      "+test=latency,latency_wrap,latency_dropped",
      "+test=table",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=range",
      "+test=shift_power"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/onager_dte.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packed_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
