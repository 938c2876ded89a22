# Launceston-BWE top after the SRAM clock-gating ECO of the panel: the top's limits and the power target
include = "signoff/expander.limits.toml"

# Power at the workload run, eight panels and the spine, 138.35 mW at release 1.0
[[goal]]
figure = "power_mw"
max = 70.0
