# -----------------------------------------------------------------------------
# itapua_vr.toml
# Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/itapua_vr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/itapua_vr/synth/itapua_vr.v"
odb   = "build/itapua_vr/final/itapua_vr.odb"
gds   = "build/itapua_vr/final/itapua_vr.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/itapua_vr.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/itapua_vr.sdc"]

# =============================================================================
# Port budgets in shift
# =============================================================================

# In scan shift every port is timed against the 4 ns clock, and the tester's
# side takes 60% of the period, as the lane's neighbours do in func.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 60]
output_pct = [0, 60]

# In func the scan ports carry no function. The scan inputs and outputs
# take 5% of the period outside, so that neither a chain's first nor its
# last flip-flop sets a limit in func (shift times them with 60%).
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 5]
output_pct = [0, 60]

[[timing.port]]
name       = "scan_en"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
input_pct  = [0, 60]
output_pct = [0, 5]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# =============================================================================
# Scan and reset
# =============================================================================

# The stitch drives each lane's scan_in pins from a lockup latch, where the
# RTL ties them to 0. The lane reads them only while scan_en is 1 (its own
# rtl check proves it with scan_en = 0), but the lane is a black box here,
# so the comparison holds them at the RTL's 0. Without that hold, the
# stitched database failed the proof on 256 u_loader.valid_resolve registers
# and lost the partners of merged registers, while the same database before
# the stitch passed.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the placed netlist, through the lanes' scan inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "reset input from outside, two-flop synchronizer"

# In shift the SDC times rst_n as a synchronous input with the tester's
# budget (test_mode bypasses the synchronizer), so it is no crossing there.

# Each top chain passes a lane chain between two latches that open on the
# low phase, so that the lane's clock may arrive late or early by up to half
# a period without a hold miss.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the crossings between top and lane scan chains"

# m_axis_tuser[15] is reserved and always 0 (specification section 2.3), so
# the final netlist drives it from a tie cell.
[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[15]"]
reason = "reserved bit of the output stream's user field, 0 by the specification (section 2.3)"

# =============================================================================
# Lane partition
# =============================================================================

# The top is built with the LEF and timing views of the routed lane, written
# one corner a session.
[[macro]]
name = "vr_lane"
lef  = "build/vr_lane/views/vr_lane.lef"
gds  = "build/vr_lane/final/vr_lane.gds"
lib  = { slow = "build/vr_lane/views/vr_lane_ss.lib", typical = "build/vr_lane/views/vr_lane_tt.lib", fast = "build/vr_lane/views/vr_lane_ff.lib" }
