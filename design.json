{
  "top": "wdf_engine",
  "files": [
    "rtl/wdf_program_pkg.sv",
    "rtl/wdf_lane_pkg.sv",
    "rtl/wdf_apb_bridge.sv",
    "rtl/wdf_apb_core.sv",
    "rtl/wdf_apb_slave.sv",
    "rtl/wdf_bank_group.sv",
    "rtl/wdf_clock_gate.sv",
    "rtl/wdf_egress.sv",
    "rtl/wdf_engine.sv",
    "rtl/wdf_fma.sv",
    "rtl/wdf_fp_compare.sv",
    "rtl/wdf_ingress.sv",
    "rtl/wdf_lane.sv",
    "rtl/wdf_lane_decode.sv",
    "rtl/wdf_memory_access.sv",
    "rtl/wdf_pivot.sv",
    "rtl/wdf_program_rom.sv",
    "rtl/wdf_recip_seed.sv",
    "rtl/wdf_regfile_128x64.sv",
    "rtl/wdf_register_file.sv",
    "rtl/wdf_regs.sv",
    "rtl/wdf_reset_sync.sv",
    "rtl/wdf_scheduler.sv",
    "rtl/wdf_segment_align.sv",
    "rtl/wdf_sequencer.sv",
    "rtl/wdf_sram_256x128.sv",
    "rtl/wdf_sram_256x64.sv",
    "rtl/wdf_sram_64x256.sv",
    "rtl/wdf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdf_engine_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/wdf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial16",
      "+test=single",
      "+test=resets +seed=1",
      "+test=backpressure",
      "+test=frames",
      "+test=paced_throughput",
      "+test=paced32",
      "+test=circuits",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wdf_engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
