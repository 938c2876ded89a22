include = "signoff/panel.limits.toml"
name = "panel_eco"
design = "designs/panel_eco.json"

[files]
synth = "build/eco/panel/synth/panel.v"
def = "build/eco/panel/6_final.def"
gds = "build/eco/panel/6_final.gds"

# The closed panel before the rounding change
# The ECO adds gates beside u_renormalize/u_round and moves, removes or resizes no cell
# of the closed panel, so placement holds every start cell with the SRAMs among them, and
# the clock tree keeps its cells and sinks because no flop is added.
[frozen]
start = "build/panel/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Changed cell area under 2% of the closed panel's 3,699.5 um2. The exact figure, from the
# cells added, removed and resized, is the project's own check (make check-eco-area), and
# sign-off bounds the growth of the cell area by the same share.
[[goal]]
figure = "cell_area_um2"
max = 3773.4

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
model = ["build/eco/source/rtl/macro/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/source/rtl/macro/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/source/rtl/macro/fakeram7_128x64.sv"]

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
