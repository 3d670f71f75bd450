# ============================================================================
# srp_top_base.toml : srp_top settings shared by both power cases
# ============================================================================
include = ["signoff/srp_top.limits.toml", "signoff/srp_top_bumps.toml"]
design  = "design.json"

# The top runs the four partitions' RTL in every bench and gate simulation,
# so each tool gets twice its usual time.
patience = 2

[vars]
port_views = "build/srp_top/port_views"

[files]
synth = "build/srp_top/1_synth.v"
odb   = "build/srp_top/final.odb"
gds   = "build/srp_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srp_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/srp_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/srp_top_mbist.sdc"]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# tck takes the same uncertainty as clk.
[[timing.clock]]
name           = "tck"
uncertainty_ns = [0.010, 0.030]

# Scan pins keep 40% of the clk period in the modes that do not shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "capture", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In the test modes rst_n passes the synchroniser to D pins and gates, and
# the tester drives it with the scan pins' 40% of the period.
[[timing.port]]
name      = ["rst_n"]
modes     = ["shift", "capture"]
input_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "srp_port"
lef  = "$port_views/srp_port.lef"
gds  = "build/srp_port/final.gds"
lib  = { slow = "$port_views/srp_port_SS.lib", typical = "$port_views/srp_port_TT.lib", fast = "$port_views/srp_port_FF.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through two-stage synchronisers, the one in reset_ctrl for the registered resets and a copy in each interface enable by its pins"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "with test_mode high the tester drives rst_n straight past the synchroniser, as the scan reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.start_toggle*", "u_tap.tap_alive*"]
reason = "memory-test start toggle and TAP-alive flag, each through its own two-stage synchroniser in mbist_ctrl"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.mbist_done*"]
reason = "memory-test done returns to tck through a two-stage synchroniser in tap_ctrl"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_fail*"]
reason = "fail bits are held from before done rises and loaded on tck only on the synchronised rising edge of done"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset; it clears only tck registers, and its release is timed against tck by the pin budget"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_port*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan segments and lockup latches are stitched after global placement, between scan_in and the partitions' scan inputs, and each scan_out is rewired to its partition's scan output. With scan_en at 0 a partition's scan inputs feed only the SI pins of flip-flops whose SE is low, which the partition's own equivalence check with scan_en held at 0 covers, so they are held at 0 here"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch where each chain leaves the top's clock tree for a partition's"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each tag bank counts at the specification's estimate of 3 mW at 1.0 GHz.
# Its Liberty view already gives 2.819 mW, 1.345 pJ on each clock edge and
# 128.9 uW of leakage, so the rest is added.
[power]
macro_mw.fakeram_256x64 = 0.181
