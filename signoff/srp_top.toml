# ============================================================================
# srp_top.toml : srp_top sign-off in the functional workload
# ============================================================================
include = "signoff/srp_top_base.toml"

# Each partition copy draws its own functional power. Without this the
# check takes the partition's latest sign-off run, which may be the memory
# test. Figure: power_mw of build/signoff/srp_port/report.json, run P22,
# with each SRAM at its estimate.
[power]
macro_mw.srp_port = 41.96
