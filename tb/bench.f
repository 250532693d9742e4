tb/pqi_tb_pkg.sv
tb/host_memory.sv
tb/host_driver.sv
tb/ftl_model.sv
tb/passthrough_check.sv
tb/test_program.sv
tb/pqi_tb.sv
