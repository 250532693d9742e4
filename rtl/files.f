rtl/pqi_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x34.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/sram_256x64.sv
rtl/sram_32x46.sv
rtl/cdc_fifo.sv
rtl/sideband_cdc.sv
rtl/queue_fetch.sv
rtl/iu_stage.sv
rtl/iu_parser.sv
rtl/ctx_alloc.sv
rtl/bank_xbar.sv
rtl/ctx_bank.sv
rtl/tmf_engine.sv
rtl/desc_mux.sv
rtl/resp_poster_room.sv
rtl/resp_poster_coalesce.sv
rtl/resp_poster_wdata.sv
rtl/resp_poster.sv
rtl/cfg_regs.sv
rtl/axi_master.sv
rtl/passthrough.sv
rtl/pqi_engine.sv
