{
  "top": "teq",
  "files": [
    "rtl/teq_sram.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_reset_pipe.sv",
    "rtl/teq_interp.sv",
    "rtl/teq_fir.sv",
    "rtl/teq_reference.sv",
    "rtl/teq_lms.sv",
    "rtl/teq_sample_writer.sv",
    "rtl/teq_sample_store.sv",
    "rtl/teq_sample_reader.sv",
    "rtl/teq_llr_store.sv",
    "rtl/teq_output.sv",
    "rtl/teq_sequencer.sv",
    "rtl/teq_regfile.sv",
    "rtl/teq_setting_copy.sv",
    "rtl/teq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "teq_tb",
    "files": [
      "tb/teq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=sector_errors",
      "+test=settings",
      "+test=watchdog",
      "+test=parity",
      "+test=adapt",
      "+test=passes",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
