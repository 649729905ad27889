kind = "block"
kit = "asap7"
cells = 88000                    # planned partition logic of about 44,000 cells, doubled as a ceiling

[limits]
ir_drop_pct = 0.3                # this level's share of the 2.4% at the workload; izoard_mre holds 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0            # buffer
fakeregfile_64x64 = 1.5          # punt FIFO

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]
