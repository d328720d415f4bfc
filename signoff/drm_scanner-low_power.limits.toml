# Low-power revision: every limit of the block, and its power on the workload run
include = "signoff/drm_scanner.limits.toml"

# 20% below the 20.477 mW of eco_abc on the same workload run
[[goal]]
figure = "power_mw"
max = 16.4
