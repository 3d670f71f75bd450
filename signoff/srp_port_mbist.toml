# ============================================================================
# srp_port_mbist.toml : srp_port power and IR during the memory test
# ============================================================================
include = "signoff/srp_port.toml"
name    = "srp_port-mbist"

# All 16 memories run March C- in the idle-start memory test. The window
# lies inside the March, which the bench marks from the start command.
[power]
mode     = "mbist"
workload = "test=memory_fault_64"
from_ns  = "mbist_window_start_ns"
to_ns    = "mbist_window_end_ns"
