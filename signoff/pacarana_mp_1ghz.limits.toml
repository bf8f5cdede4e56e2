# Pacarana-MP 1 GHz grade, one flat level. Targets of the statement of work with
# core_clk at 1.0 ns; the port budgets keep their share of the period.
kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.125 # 2.5 mW a macro at 800 MHz, scaled to 1 GHz
macro_mw.fakeregfile_64x64 = 3.125

# clocks: first match binds, so each names its mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# clock ports
[[timing.port]]
name = ["core_clk", "hclk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

# west: mesh stop and cache slice, 0.8 of the 800 MHz budgets; the lookups keep
# the 125 ps of flight that the slice's distance adds
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.448]
load_ff = 4.0

# east: memory controller
[[timing.port]]
name = ["mc_cmd*"]
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mc_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

# north: AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift: test controller
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# resets and test ports in func mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload of the testbench, run at 1.0 ns
[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_read_gbps"
min = 25.6

[[goal]]
figure = "bench_max_req_to_cmd_cycles"
max = 7

[[goal]]
figure = "bench_max_ret_to_rsp_cycles"
max = 6

# outline: 53% utilization of the grade's own cells, taps and macros, and at most
# 10% more die than the 800 MHz part
[[goal]]
figure = "die_area_um2"
max = 23800
