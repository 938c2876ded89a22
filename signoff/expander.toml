# The locked power goal, named for the release that added the SRAM clock gating,
# includes the level's own limits.
include = "signoff/expander_power_eco.limits.toml"
design = "design.json"

patience = 3

[files]
synth = "build/expander/synth/expander.v"
def = "build/expander/6_final.def"
gds = "build/expander/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/expander_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/expander_shift.sdc"]

# Hardened panel, eight copies
[[macro]]
name = "panel"
lef = "build/panel/panel.lef"
gds = "build/panel/6_final.gds"
lib = { slow = "build/panel/panel_ss.lib", typical = "build/panel/panel_tt.lib", fast = "build/panel/panel_ff.lib" }
report = "build/signoff/panel/report.json"

# SRAMs inside the panel, kit views with the project's own models
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macro/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macro/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro/fakeram7_128x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "both reset pins are asynchronous and are asserted and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_crossing.request", "u_register_port.u_crossing.acknowledge", "u_reset_control.core_running"]
reason = "the request and acknowledge levels of the register handshake, and the core run state that the register side waits for, each enter the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_reg_reset_sync.sync_stage2", "u_register_port.u_crossing.u_reg_reset_sync.sync_stage2"]
reason = "the synchronized register reset is passed to the core side and echoed back, each way through a two-stage synchronizer, so that each side sees the reset of the other"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_crossing.request_sequence", "u_register_port.u_crossing.request_write", "u_register_port.u_crossing.request_addr", "u_register_port.u_crossing.request_wdata"]
reason = "the access is held in reg_clk registers while the request is up, and the core side loads it through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_crossing.acknowledge_sequence", "u_register_port.u_crossing.response_data"]
reason = "the response is held in core_clk registers while the acknowledge is up, and the register side loads it through a clock gate that the synchronized acknowledge enables"

# Scan
# Register and weight words
[[allow]]
what = "constant_output"
names = ["reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]",
         "weight_out0_data[30]", "weight_out0_data[31]", "weight_out1_data[30]", "weight_out1_data[31]"]
reason = "bits that the interface specification defines as zero: register bits no register holds, and output word bits 31:30"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
         "weight_in_data[28]", "weight_in_data[29]", "weight_in_data[30]", "weight_in_data[31]", "weight_in_data[32]", "weight_in_data[33]", "weight_in_data[34]", "weight_in_data[35]", "weight_in_data[36]", "weight_in_data[37]", "weight_in_data[38]", "weight_in_data[39]", "weight_in_data[40]", "weight_in_data[41]", "weight_in_data[42]", "weight_in_data[43]", "weight_in_data[44]", "weight_in_data[45]", "weight_in_data[46]", "weight_in_data[47]", "weight_in_data[48]", "weight_in_data[49]", "weight_in_data[50]", "weight_in_data[51]", "weight_in_data[52]", "weight_in_data[53]", "weight_in_data[54]", "weight_in_data[55]", "weight_in_data[56]", "weight_in_data[57]", "weight_in_data[58]", "weight_in_data[59]", "weight_in_data[60]", "weight_in_data[61]"]
reason = "bits that the interface specification ignores: write data above the widest register, and input word bits 61:28, which no header or beam field uses"

[[inserted]]
hold = { scan_en = 0, "u_panel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 17 chains stitched after placement, while the RTL keeps the scan ports with outputs tied low; the panels' scan inputs, tied low in the RTL, are driven by the chains in the netlist, and with scan_en at 0 no panel register takes them"

[power]
workload = "test=workload"
