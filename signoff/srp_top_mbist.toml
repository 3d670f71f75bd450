# ============================================================================
# srp_top_mbist.toml : srp_top power and IR during the memory test
# ============================================================================
include = "signoff/srp_top_base.toml"
name    = "srp_top-mbist"

# All 16 memories run March C- in the idle-start memory test. The window
# lies inside the March, which the bench marks from the start command.
# Each partition copy draws its memory-test power, from power_mw of
# build/signoff/srp_port_mbist/report.json, run P22, with each SRAM at its
# estimate.
[power]
mode              = "mbist"
workload          = "test=memory_fault_64"
from_ns           = "mbist_window_start_ns"
to_ns             = "mbist_window_end_ns"
macro_mw.srp_port = 33.38
