# Kilauea-DET partition, hardened once and placed four times

kind = "block"
kit = "asap7"

# twice the requirements' estimate of about 26,000 cells; the first synthesis
# gave 71,445 with LANES = 2 (67,639 less buffers and ties), within the size
# check's 1.5 times this setting
cells = 52000

[limits]
# 2.5% per rail in all, 0.75% of it inside the partition
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.0 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze, from the 52% starting utilization of the first
# synthesis: a die of 100.224 x 233.55 um, which never grows
[[goal]]
figure = "die_area_um2"
max = 23407.4
