# ============================================================================
# srp_port.toml : sign-off configuration of the port partition
# ============================================================================
include = "signoff/srp_port.limits.toml"
design  = "designs/srp_port.json"

[files]
synth = "build/srp_port/1_synth.v"
odb   = "build/srp_port/final.odb"
gds   = "build/srp_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/srp_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srp_port_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/srp_port_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/srp_port_mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A partition pin sees the top's budget plus the top's crossing to the
# farthest copy: planned repeaters on M6 and M7 at most 100 um apart, and the
# gate or merge beside the top pins. The crossings below were taken from the
# top's placed trial with repeaters, at SS with 5% derate and the worst copy,
# and are checked again on each routed top by its partition budget report
# and by the flat timing check.

# Ingress: 450 ps at the top, plus 225 ps to u_port3's data pins. ing_ready
# crosses back through the enable gate beside the pins in 350 ps, which the
# partition's ready register beside its pin can leave.
[[timing.port]]
name      = ["ing_*"]
input_ns  = [0.0, 0.675]
output_ns = [0.0, 0.800]

# Egress: each port's register slice beside its egress pins captures the
# outputs and drives the readies. On the placed top, u_port0's outputs need
# up to 581 ps (descriptor bits through the slice's connection compare) and
# its readies arrive at up to 473 ps, so about 120 ps is left for the top's
# clock tree and routing.
[[timing.port]]
name      = ["egr_*"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.700]
load_ff   = 20.0

# From top registers: clock to output (60 ps), 200 ps of wire and 40 ps spare
[[timing.port]]
name     = ["lkp_req_ready", "lkp_rsp_*", "clr_valid", "clr_conn*", "bist_req", "cfg_enable", "port_id*", "rst_n"]
input_ns = [0.0, 0.300]

# To top logic: 200 ps of wire, up to 200 ps of counter or crossbar logic
# and 50 ps of setup
[[timing.port]]
name      = ["lkp_req_valid", "lkp_req_slot*", "lkp_req_tag*", "clr_done", "evt_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.450]

# scan_in comes from the top's lockup latch, open from the falling edge
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 55.0]

# The top's 40% of the period, plus the wire across the north channel
[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = ["scan_en", "test_mode"]
input_pct = [0.0, 45.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flip-flops become scan flip-flops ahead of placement and are stitched into four chains after it."

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "The reset bypass that test_mode selects lies in the top's reset_ctrl, and the partition keeps the pin to match the specification's pin list."

[[allow]]
what   = "unread_input"
names  = ["lkp_rsp_entry[62]"]
reason = "Bit 62 of a table entry is the spare bit, written and returned but never compared (Interface specification, section 5), so the lookup client does not read it."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each SRAM counts at the specification's estimate at 1.0 GHz (3 mW for a
# 256x64, 5 mW for a 256x128). Its Liberty view already gives 2.819 mW,
# 1.345 pJ on each clock edge and 128.9 uW of leakage, so the rest is added.
[power]
macro_mw.fakeram_256x64  = 0.181
macro_mw.fakeram_256x128 = 2.181
