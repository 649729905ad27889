include = ["signoff/izoard_mre.limits.toml", "flow/izoard_mre/bumps.toml"]
design = "designs/izoard_mre.json"
patience = 3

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
lef = "build/izoard_sw/abstract/izoard_sw.lef"
gds = "build/izoard_sw/final.gds"
lib = { slow = "$partition_views/izoard_sw_slow.lib", typical = "$partition_views/izoard_sw_typical.lib", fast = "$partition_views/izoard_sw_fast.lib" }

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched during layout, and the RTL ties every scan_out low."

# POWER
# The window is the first rail-off spell of the power test, from the fall of pwr_sw_rst_n at cycle 553 to its
# rise at cycle 623: 70 clk cycles, both ends on a falling clk edge. Move it if test_power changes.
[power]
workload = "test=power"
mode = "iso"
from_ns = 521.479
to_ns = 587.489
# The switched rail is off in the window, but signoff takes no macro_mw of zero for a hardened block, so u_sw
# still adds its own run's power to power_mw. Take the always-on figure from power/instances.tsv without u_sw.
