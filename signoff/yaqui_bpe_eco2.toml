# ----------------------------------------------------------------------------
# yaqui_bpe_eco2.toml  Sign-off configuration of ECO 2, release 1.4.1
# ----------------------------------------------------------------------------

# Power and drop over the peak window. The part's power goal on the whole
# workload run is judged by signoff/yaqui_bpe_eco2_workload.toml.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_eco2_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload's channel-estimation kernel, as in release 1.4: ECO 2 changes
# no cycle of the workload run (plan, section 14.5).
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 23028.439
to_ns    = 23276.587

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------

# The committed LEF and UPF start with a line of their own, so they are
# compared with the copies that make handoff_stage writes from the views.
[[rebuilt]]
committed = "handoff/1.4.1/yaqui_bpe.lef"
built     = "build/handoff/1.4.1/yaqui_bpe.lef"

[[rebuilt]]
committed = "handoff/1.4.1/yaqui_bpe.upf"
built     = "build/handoff/1.4.1/yaqui_bpe.upf"

# Functional, shift and off models at SS, TT and FF
[[rebuilt]]
committed = "handoff/1.4.1/yaqui_bpe_*.lib"
built     = "build/eco2/build/views/yaqui_bpe_*.lib"

# Scan patterns, their coverage and the memory test
[[rebuilt]]
committed = "handoff/1.4.1/yaqui_bpe_stuck.pat"
built     = "build/atpg/eco2/yaqui_bpe_stuck.pat"

[[rebuilt]]
committed = "handoff/1.4.1/yaqui_bpe_stuck_coverage.rpt"
built     = "build/atpg/eco2/yaqui_bpe_stuck_coverage.rpt"

[[rebuilt]]
committed = "handoff/1.4.1/yaqui_bpe_march.txt"
built     = "build/memtest/yaqui_bpe_march.txt"
