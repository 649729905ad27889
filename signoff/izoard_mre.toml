include = ["signoff/izoard_mre.limits.toml", "flow/izoard_mre/bumps.toml"]
design = "designs/izoard_mre.json"
# The netlist simulations, proofs and decks of a design this size get three times the default time-outs.
patience = 3

# The partition is timed by the views written from its routed database. An early run of the top, made before
# the partition is routed, points this at the views written from its placement.
[vars]
partition_views = "build/izoard_sw/views"

[files]
synth = "build/izoard_mre/synth.v"
odb = "build/izoard_mre/final.odb"
gds = "build/izoard_mre/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/izoard_mre/func.sdc"]

[[mode]]
name = "iso"
sdc = ["flow/izoard_mre/iso.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/izoard_mre/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "build/views/fakeregfile_32x46.lib"
model = ["rtl/macros/fakeregfile_32x46.v"]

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

[[macro]]
name = "izoard_sw"
# The LEF that the top is built with, written at the partition's placement.
lef = "build/izoard_sw/abstract/izoard_sw.lef"
gds = "build/izoard_sw/final.gds"
lib = { slow = "$partition_views/izoard_sw_slow.lib", typical = "$partition_views/izoard_sw_typical.lib", fast = "$partition_views/izoard_sw_fast.lib" }

# PORT BUDGETS IN SHIFT
# Shift keeps the functional budgets at the pins, and scan ports get a quarter of their clock's period.
[[timing.port]]
name = "tap*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "mir*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "punt_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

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
from = ["u_iso_ctrl.open_status_q_reg"]
to = ["u_iso_ctrl.u_host_open_sync.stage1_reg"]
reason = "The isolation state is carried into host_clk for the punt clamps, and changes only during the power sequence."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage*_reg"]
reason = "The main reset asserts at any time and is released through its synchronizer on clk."

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_iso_ctrl.u_host_open_sync.stage*_reg"]
reason = "The host reset closes the punt clamps at once. The clamp-open stages leave reset closed and open only two host_clk edges later."

[[crossing]]
scheme = "other"
from = ["host_rst_n"]
to = ["u_sw.host_rst_n"]
reason = "The partition releases the host reset through its own synchronizers into host_clk and clk, which its own run checks."

[[crossing]]
scheme = "other"
from = ["u_iso_ctrl.release_q*"]
to = ["u_sw.sw_rst_n"]
reason = "The partition reset is launched on clk and reaches host_clk only through the partition's own reset synchronizer, which its own run checks."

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
