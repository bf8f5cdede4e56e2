# Pacarana-MP derivative of the lower-power build for a turned slot, 800 MHz, one flat
# level. Targets of the statement of work, with goals on power at full load and on the die.
kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5   # per SRAM macro, for the drop
macro_mw.fakeregfile_64x64 = 2.5

# clocks: first match binds, so each names its mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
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

# south: mesh stop and cache slice
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 4.0

# north: memory controller
[[timing.port]]
name = ["mc_cmd*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mc_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"

# west: AHB-Lite on hclk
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

# sustained workload of the testbench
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

# power at TT over the workload run, as the lower-power build's goal: 20% of release 1.2's
# 19.4 mW of full-load standard-cell power, of which the run's figure sees about 0.87
[[goal]]
figure = "power_mw"
max = 73.0

# outline: 53% utilization of the derivative's own routed cells, taps and macros,
# about 1.8 times as tall as wide, as the lower-power build's goal
[[goal]]
figure = "die_area_um2"
max = 21000
