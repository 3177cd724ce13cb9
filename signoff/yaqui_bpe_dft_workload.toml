# ----------------------------------------------------------------------------
# yaqui_bpe_dft_workload.toml  Release 1.5, power goal over the workload
# ----------------------------------------------------------------------------

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_dft_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The whole workload run, as the specification of the part sets its goal
[power]
mode     = "func"
workload = "test=workload"

[[goal]]
figure = "power_mw"
max = 57.3
