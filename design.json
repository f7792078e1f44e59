{
  "top": "ipcd",
  "files": [
    "rtl/ipcd_sync.sv",
    "rtl/ipcd_reset_sync.sv",
    "rtl/ipcd_clock_gate.sv",
    "rtl/ipcd_clock_mux.sv",
    "rtl/ipcd_ram_metadata.sv",
    "rtl/ipcd_ram_staging.sv",
    "rtl/ipcd_ram_region.sv",
    "rtl/ipcd_ram_dictionary.sv",
    "rtl/ipcd_clocks.sv",
    "rtl/ipcd_framer.sv",
    "rtl/ipcd_extractor.sv",
    "rtl/ipcd_reorder.sv",
    "rtl/ipcd_buffer_queue.sv",
    "rtl/ipcd_walker_checker.sv",
    "rtl/ipcd_walker.sv",
    "rtl/ipcd_command_builder.sv",
    "rtl/ipcd_staging.sv",
    "rtl/ipcd_realigner.sv",
    "rtl/ipcd_write_master.sv",
    "rtl/ipcd_scatter_command_queue.sv",
    "rtl/ipcd_scatter.sv",
    "rtl/ipcd_slot_table.sv",
    "rtl/ipcd_dictionary.sv",
    "rtl/ipcd_sequencer.sv",
    "rtl/ipcd_registers_core.sv",
    "rtl/ipcd_registers.sv",
    "rtl/ipcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipcd_tb",
    "files": [
      "tb/ipcd_tb_axi_slave.sv",
      "tb/ipcd_tb_batch_sink.sv",
      "tb/ipcd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=padding8",
      "+test=random_ready",
      "+test=dictionary",
      "+test=errors",
      "+test=wide",
      "+test=short",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reset_crossings",
      "+test=cuts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipcd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipcd_clocks.sdc",
      "constraints/ipcd_func.sdc",
      "constraints/ipcd_layout.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
