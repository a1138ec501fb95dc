# Kilauea-DET top level, with four kdet_part partitions

kind = "block"
kit = "asap7"

# about 14,000 cells of its own planned; the ceiling is twice that
cells = 28000

[limits]
# 2.5% per rail in all, 1.75% of it at the top
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 2.0, fakeram_256x128 = 4.0 }

[timing]
# Gray pointers and asynchronous resets, one core period
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_smp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# sample bus, on clk_smp
[[timing.port]]
name = "s_smp_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# channel-estimate bus, on clk_core
[[timing.port]]
name = "s_chest_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# LLR bus, on clk_core
[[timing.port]]
name = "m_llr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, a fifth of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: one tone every 32 core cycles
[[goal]]
figure = "bench_tone_interval_cycles"
max = 32
