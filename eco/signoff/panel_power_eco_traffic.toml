# Traffic variant of panel_power_eco: the same layout and limits, its power taken over the
# steady traffic of the workload run alone, from the first word of vector 8 to the first
# word of vector 39 on output 0 (31 vectors, 1,984 cycles at one vector in 64 cycles),
# where the whole run also counts the register setup, during which the gated SRAMs stand
# still. The times come from tests/traffic_window/traffic_window_tb.sv, and make
# check-traffic-window fails if they differ from those below or from the top variant's.
# make power-traffic runs it whole, because the top's variant
# takes a panel's power only from a whole run.
include = "signoff/panel_power_eco.limits.toml"
name = "panel_power_eco_traffic"
design = "designs/panel_power_eco.json"

[files]
synth = "build/power/panel/synth/panel.v"
def = "build/power/panel/6_final.def"
gds = "build/power/panel/6_final.gds"

# The released panel (release 1.0, after the rounding ECO)
# The ECO adds one clock gate and its tie cell a SRAM and moves or removes no cell, so
# placement holds every start cell, the SRAMs among them. The clock tree keeps its cells,
# places and sinks but for the change itself, listed under except: the five gates are new
# cells of the tree, and each SRAM's clkbuf_sram buffer is now driven by its gate instead
# of the leaf buffer that fed it.
[frozen]
start = "build/eco/panel/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*.u_clock_gate.u_icg", "*.clkbuf_sram*"]
reason = "the SRAM clock-gating ECO: one gate a SRAM, ahead of its clkbuf_sram buffer, enabled by its chip enable, with a tie cell on the gate's test enable"

# Changed cell area under 2% of the released panel's 3,725.7 um2 (run make-signoff-3).
# The exact figure, from the cells added, is the project's own check (make
# check-power-area), and sign-off bounds the growth of the cell area by the same share.
[[goal]]
figure = "cell_area_um2"
max = 3800.2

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
model = ["build/power/source/rtl/macro/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/power/source/rtl/macro/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/power/source/rtl/macro/fakeram7_128x64.sv"]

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
from_ns = 29664.5
to_ns = 31648.5
