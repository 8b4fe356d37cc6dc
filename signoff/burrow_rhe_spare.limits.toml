# Road-height estimator, low-power version with spare cells: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
# Each two-port bank counts at 1.5 mW in the static drop
macro_mw = { fakeregfile_128x64 = 1.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Asynchronous reset input to its synchroniser
max_delay_ns = 0.941
# After routing, no register drives more than 40 sinks
max_fanout = 40

# Functional clock: 1.0625 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Luma stream from the ISP line store, which abuts the block
[[timing.port]]
name = ["luma_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]

# Previous band from the DMA across the vision cluster
[[timing.port]]
name = ["prev_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.423]

# Result stream to the fusion block
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.470]

# Scan pins in functional mode, at half the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Every port in scan shift, at 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one grid point per cycle, sustained
[[goal]]
figure = "bench_points_per_kcycle"
min = 1000

# Release 1.1's outline: 204.336 x 92.880 um
[[goal]]
figure = "die_area_um2"
min = 18978
max = 18979

# Power at TT on the workload, each bank at its Liberty figure plus 1.5 mW:
# release 1.1's 47.35 mW less about 8.1 mW of repeated band reads
[[goal]]
figure = "power_mw"
max = 40.5
