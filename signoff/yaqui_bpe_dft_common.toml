# ----------------------------------------------------------------------------
# yaqui_bpe_dft_common.toml  What both configurations of release 1.5 share
# ----------------------------------------------------------------------------

# Release 1.5, the test-ready part, has two sign-off configurations of one
# layout: yaqui_bpe_dft.toml judges power and drop over the kernel window and
# the hand-off set, and yaqui_bpe_dft_workload.toml judges the power goal
# over the whole workload run. Everything else is here.

design  = "build/dft/design_root.json"

[files]
synth = "build/dft/build/flow/synth.v"
def   = "build/dft/build/flow/final.def"
gds   = "build/dft/build/flow/final.gds"

# ----------------------------------------------------------------------------
# Abstract of release 1.0
# ----------------------------------------------------------------------------

# Release 1.5 is laid out afresh on release 1.0's die, as release 1.4 is:
# its ports, pins, pin order and outline are the release's, so that its
# abstract replaces the release's in a cluster's floorplan.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The copy's mode files source constraints/yaqui_bpe.sdc by a path from the
# copy's root, which from this root names the release's file. The modes
# therefore read the copy's constraints directly, with the mode set here.
[[mode]]
name = "func"
sdc  = ["build/dft/constraints/yaqui_bpe.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "off"
sdc  = ["build/dft/constraints/yaqui_bpe.sdc"]
vars = { sdc_mode = "off" }

[[mode]]
name = "shift"
sdc  = ["build/dft/constraints/yaqui_bpe.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "capture"
sdc  = ["build/dft/constraints/yaqui_bpe.sdc"]
vars = { sdc_mode = "capture" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's 256x64 model ORs writes and its 64x28 model is an empty stub
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "chains are stitched after global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Clock-domain crossings, as in the release
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_req"]
reason = "the power manager's request has no clock; the controller takes it through a two-flop synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_aon.u_psc.eng_rst_req", "u_aon.u_psc.quiesce_req", "u_aon.u_ahb.xreq"]
gated_by = ["u_engine.u_rst_sync.stage2_q"]
reason   = "levels from the strip into the engine's two-flop synchronizers. The engine reset request's own synchronizer has no reset, and its output clears the other two, which rst_n does not clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.error_q", "u_engine.event_q", "u_engine.halted_q", "u_engine.out_empty_q", "u_engine.quiesced_q", "u_engine.ready_q", "u_engine.u_load.xack", "u_engine.u_load.xerr", "u_engine.u_load.xrdata"]
reason = "engine status levels, the event toggle, and the crossing acknowledge with its error flag and read data, each a flop into a two-flop synchronizer of the strip. The strip takes the response one cycle after it sees the acknowledge, when the error flag and read data, which the engine holds while the acknowledge is high, rst_n included, have passed both stages"

[[crossing]]
scheme = "qualified"
from   = ["u_aon.u_ahb.xaddr", "u_aon.u_ahb.xwrite", "u_aon.u_ahb.xwdata"]
reason = "address, direction and write data are held by the strip while the request is high, and the engine takes them only once its synchronized request is high"

[[crossing]]
scheme = "static"
from   = ["u_aon.u_psc.iso_pass"]
reason = "the clamp enable switches only after a drained power-down or 8 hclk cycles into a fabric reset (interface specification 9.1), when every clamped port output is at its reset value 0, so no clamped pin moves. The engine's status levels may be high then (halted, and error while an ERROR flag is set), and the strip ignores their edges while clamping or waking (9.2)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave takes single 32-bit transfers and treats every transfer alike, so burst, protection, lock and the BUSY-versus-IDLE bit carry nothing it uses (interface specification 7.1)"
