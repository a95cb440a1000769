{
  "top": "mrc",
  "files": [
    "rtl/mrc_pkg.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_clock_mux.sv",
    "rtl/mrc_sync.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_sram_256x128.sv",
    "rtl/mrc_sram_256x64.sv",
    "rtl/mrc_rx_ddr.sv",
    "rtl/mrc_async_fifo.sv",
    "rtl/mrc_packer.sv",
    "rtl/mrc_capture.sv",
    "rtl/mrc_record_bank.sv",
    "rtl/mrc_record_reader.sv",
    "rtl/mrc_record_store.sv",
    "rtl/mrc_decision_store.sv",
    "rtl/mrc_aligner.sv",
    "rtl/mrc_equalizer.sv",
    "rtl/mrc_adapt.sv",
    "rtl/mrc_viterbi.sv",
    "rtl/mrc_regs.sv",
    "rtl/mrc_sequencer.sv",
    "rtl/mrc_output.sv",
    "rtl/mrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mrc_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/fakeram_256x64.v",
      "tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure",
      "+test=stall_end",
      "+test=core_reset",
      "+test=rx_reset +rx_period_ns=1.62",
      "+test=hreset",
      "+test=capture_reset",
      "+test=config",
      "+test=sectors +rx_period_ns=1.64",
      "+test=align",
      "+test=noiseless"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mrc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
