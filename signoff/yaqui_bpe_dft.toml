# ----------------------------------------------------------------------------
# yaqui_bpe_dft.toml  Sign-off configuration of release 1.5, test-ready
# ----------------------------------------------------------------------------

# Power and drop over the peak window, and the hand-off set. The power goal,
# which the specification of the part sets on the whole workload run, is
# judged by signoff/yaqui_bpe_dft_workload.toml on the same layout.

include = ["signoff/yaqui_bpe.limits.toml", "signoff/power_sources.toml", "signoff/yaqui_bpe_dft_common.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Test mode is off in function, and the engine runs the workload's kernel
# cycle for cycle as revision 1.2 does, so the peak window of releases 1.3 to
# 1.4.1 stands (plan, section 9.2): the channel-estimation kernel. The strip
# answers an engine access one hclk cycle after the acknowledge, so loading
# over AHB-Lite takes longer and the kernel starts later in the run.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = 25898.413
to_ns    = 26146.561

# ----------------------------------------------------------------------------
# Hand-off set of release 1.5
# ----------------------------------------------------------------------------

# Each committed file must equal the one that this build made.
[[rebuilt]]
committed = "handoff/1.5/yaqui_bpe.lef"
built     = "build/handoff/1.5/yaqui_bpe.lef"

[[rebuilt]]
committed = "handoff/1.5/yaqui_bpe.upf"
built     = "build/handoff/1.5/yaqui_bpe.upf"

[[rebuilt]]
committed = "handoff/1.5/yaqui_bpe_*.lib"
built     = "build/dft/build/views/yaqui_bpe_*.lib"

[[rebuilt]]
committed = "handoff/1.5/yaqui_bpe_stuck.pat"
built     = "build/atpg/dft/yaqui_bpe_stuck.pat"

[[rebuilt]]
committed = "handoff/1.5/yaqui_bpe_stuck_coverage.rpt"
built     = "build/atpg/dft/yaqui_bpe_stuck_coverage.rpt"

[[rebuilt]]
committed = "handoff/1.5/yaqui_bpe_march.txt"
built     = "build/memtest/dft/yaqui_bpe_march.txt"
