# ----------------------------------------------------------------------------
# yaqui_bpe_eco2_workload.toml  Power goal of ECO 2, release 1.4.1
# ----------------------------------------------------------------------------

# The same layout as signoff/yaqui_bpe_eco2.toml, with every check, but with
# power and drop over the whole workload run, on which the part's power
# goal is set.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_eco2_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Power target
# ----------------------------------------------------------------------------

# 15% below release 1.1's 67.4 mW, on the whole workload run
[[goal]]
figure = "power_mw"
max = 57.3
