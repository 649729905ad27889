include = ["signoff/izoard_sw.limits.toml", "flow/izoard_sw/bumps.toml"]
design = "designs/izoard_sw.json"
# The netlist simulations, proofs and decks of a design this size get three times the default time-outs.
patience = 3

[files]
synth = "build/izoard_sw/synth.v"
odb = "build/izoard_sw/final.odb"
gds = "build/izoard_sw/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/izoard_sw/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/izoard_sw/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "build/views/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

# PORT BUDGETS
# The top registers the far end of the wr, cfg and sw ports, and the 915 ps left after uncertainty is shared
# about evenly. The channels keep the top's pin budgets plus the top's share of the path behind its pins,
# which is smaller for the mirror ready inputs, whose clock gates are clocked early.
[[timing.port]]
name = ["wr*", "cfg_*", "sw_*"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["mir0_ready", "mir1_ready", "mir2_ready"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "mir*"
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]

[[timing.port]]
name = "punt_*"
input_ns = [0.0, 0.861]
output_ns = [0.0, 0.861]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_punt_fifo.write_*", "u_punt_fifo.read_*"]
to = ["u_punt_fifo.u_write_gray_sync.stage1*", "u_punt_fifo.u_read_gray_sync.stage1*"]
reason = "Gray-coded punt FIFO pointers pass two-stage synchronizers. Synthesis may launch the top bit from the binary pointer's register, which holds the same value, so the sources are named by side."

[[crossing]]
scheme = "synchroniser"
from = ["u_punt_fifo.read_ready_q_reg", "u_punt_fifo.read_idle_q_reg", "u_punt_fifo.read_request_q_reg"]
reason = "The read side's ready, idle and request levels are carried into clk by two-stage synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_punt_fifo.write_ack_q_reg"]
to = ["u_punt_fifo.u_write_ack_sync.stage1*"]
reason = "The write side's answer to the read side's request is a level carried into host_clk by a two-stage synchronizer."

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_rst_sync.stage*_reg"]
reason = "The host reset asserts at any time and is released into host_clk through the reset synchronizer of the punt FIFO's read side."

[[crossing]]
scheme = "synchroniser"
from = ["host_rst_n"]
to = ["u_host_seen_sync.stage1_reg"]
reason = "The punt FIFO's write side takes the host reset as a level through a plain two-stage synchronizer on clk with no reset, so both of its edges are synchronous there."

[[crossing]]
scheme = "reset"
from = ["sw_rst_n"]
to = ["u_host_rst_sync.stage*_reg"]
reason = "The partition reset reaches the host side of the punt FIFO through the host_clk reset synchronizer."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during layout, and the RTL ties every scan_out low."

# POWER
[power]
workload = "test=workload"
mode = "func"
