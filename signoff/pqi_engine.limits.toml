# pqi_engine: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 170000                      # ceiling: twice the estimate of about 85,000

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 2.0
fakeram7_256x34 = 1.0
fakeram_256x64  = 1.0
fakeram_32x46   = 1.0

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833              # 1.2 GHz fabric clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "pcie_clk"
modes          = ["func"]
period_ns      = 1.0                # PCIe application clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

# Ports, functional mode
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "sb_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ftl_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "pt_in_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "pt_out_*"
modes     = ["func"]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Throughput and fixed latencies
[[goal]]
figure = "bench_command_interval_cycles"   # workload run, while scans run
max    = 8.0

[[goal]]
figure = "bench_response_interval_cycles"  # workload run, while scans run
max    = 8.0

[[goal]]
figure = "bench_max_response_latency_cycles"   # completion to response write, no contention
max    = 7.0

[[goal]]
figure = "bench_max_scan_latency_cycles"       # TMF parse to scan end, no contention
max    = 262.0
