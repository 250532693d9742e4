{
  "top": "pqi_engine",
  "files": [
    "rtl/pqi_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sideband_cdc.sv",
    "rtl/queue_fetch.sv",
    "rtl/iu_stage.sv",
    "rtl/iu_parser.sv",
    "rtl/ctx_alloc.sv",
    "rtl/bank_xbar.sv",
    "rtl/ctx_bank.sv",
    "rtl/tmf_engine.sv",
    "rtl/desc_mux.sv",
    "rtl/resp_poster_room.sv",
    "rtl/resp_poster_coalesce.sv",
    "rtl/resp_poster_wdata.sv",
    "rtl/resp_poster.sv",
    "rtl/cfg_regs.sv",
    "rtl/axi_master.sv",
    "rtl/passthrough.sv",
    "rtl/pqi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pcie_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pqi_tb",
    "files": [
      "tb/pqi_tb_pkg.sv",
      "tb/host_memory.sv",
      "tb/host_driver.sv",
      "tb/ftl_model.sv",
      "tb/passthrough_check.sv",
      "tb/test_program.sv",
      "tb/pqi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=tmf",
      "+test=rings",
      "+test=oqfull",
      "+test=config",
      "+test=ecc",
      "+test=reset",
      "+test=fullbanks",
      "+test=errors",
      "+test=cases,defects +verilator+rand+reset+2",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pqi_tb_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_command_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
