kind = "block"
kit = "asap7"
cells = 18000                    # planned top-level logic of about 9,000 cells, doubled as a ceiling

[limits]
ir_drop_pct = 2.1                # 3% at 1.25 times the full-buffer workload is 2.4% at the workload; 2.1 here, 0.3 in izoard_sw

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power only

[power.macro_mw]
fakeregfile_32x46 = 0.8          # session table

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "iso"]
period_ns = 0.943                # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "host_clk"
modes = ["func", "iso"]
period_ns = 1.25                 # 800 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0                  # scan shift at 250 MHz
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = "tap*"
modes = ["func", "iso"]
input_ns = [0.0, 0.613]          # 65% of the clk period
output_ns = [0.0, 0.613]

[[timing.port]]
name = "mir*"
modes = ["func", "iso"]
input_ns = [0.0, 0.424]          # 45% of the clk period
output_ns = [0.0, 0.424]

[[timing.port]]
name = "punt_*"
modes = ["func", "iso"]
input_ns = [0.0, 0.5]            # of the host_clk period
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pwr_*"
modes = ["func", "iso"]
input_ns = [0.0, 0.47]           # power-sequencer inputs

# THROUGHPUT
[[goal]]
figure = "bench_buffer_beats_per_kcycle"
min = 4000                       # four beats per cycle through the buffer at the design load

[[goal]]
figure = "bench_workload_drops"
max = 0

# OUTLINE
# Fixed at RTL freeze: 172 x 344 um, twice as tall as wide, from the routed engine's area at 53% utilization.
[[goal]]
figure = "die_area_um2"
min = 59100
max = 59240

[[goal]]
figure = "die_width_um"
min = 171.9
max = 172.1

[[goal]]
figure = "die_height_um"
min = 343.9
max = 344.1
