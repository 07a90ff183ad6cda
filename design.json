{
  "top": "borneo_djr",
  "files": [
    "rtl/djr_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/buffer_reader.sv",
    "rtl/buffer_writer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/conceal.sv",
    "rtl/desc_store.sv",
    "rtl/event_counters.sv",
    "rtl/ingress_fifo.sv",
    "rtl/merge.sv",
    "rtl/packet_buffer.sv",
    "rtl/packet_control.sv",
    "rtl/page_pool.sv",
    "rtl/copy_reg.sv",
    "rtl/playout_scheduler.sv",
    "rtl/reorder_banks.sv",
    "rtl/reset_sync.sv",
    "rtl/row_store_bank.sv",
    "rtl/rx_parser.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/sync_2ff.sv",
    "rtl/borneo_djr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk_a",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_clk_b",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "borneo_djr_tb",
    "files": [
      "tb/borneo_djr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=loss_reorder",
      "+test=copy_error",
      "+test=skew",
      "+test=lock",
      "+test=exhaust",
      "+test=reset_each",
      "+test=reset_all",
      "+test=apb",
      "+test=conceal",
      "+test=collide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/djr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coef_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}