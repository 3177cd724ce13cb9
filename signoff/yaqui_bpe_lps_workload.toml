# ----------------------------------------------------------------------------
# yaqui_bpe_lps_workload.toml  Power goal of release 1.4, with spare cells
# ----------------------------------------------------------------------------

# The same layout as signoff/yaqui_bpe_lps.toml, with every check, but with
# power and drop over the whole workload run, on which the part's power
# goal is set. Its drop figures are those at the run's average power; the
# limit on drop is judged at the peak by yaqui_bpe_lps.toml.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_lps_common.toml"]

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
