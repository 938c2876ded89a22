# Launceston-BWE panel after the SRAM clock-gating ECO: the panel's limits and the power target
include = "signoff/panel.limits.toml"

# Power at the workload run, 16.78 mW at release 1.0 with every SRAM clocked each cycle
[[goal]]
figure = "power_mw"
max = 8.0
