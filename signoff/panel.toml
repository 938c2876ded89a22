# The locked power goal, named for the release that added the SRAM clock gating,
# includes the level's own limits.
include = "signoff/panel_power_eco.limits.toml"
design = "designs/panel.json"

[files]
synth = "build/panel/synth/panel.v"
def = "build/panel/6_final.def"
gds = "build/panel/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/panel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/panel_shift.sdc"]

# Port budgets: every port is registered inside the panel, which keeps 40% of
# the period, and the top gets the other 60%
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# SRAMs, kit views with the project's own models
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macro/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the two chains stitched after placement, while the RTL keeps the scan ports with outputs tied low"

# Table access data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the bus carries the 32-bit register data, and no table entry of a panel holds more than bits 23:0 (plan, Table access)"

[power]
workload = "test=workload"
