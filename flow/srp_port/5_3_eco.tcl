# ============================================================================
# 5_3_eco.tcl : srp_port threshold-voltage ECO on the routed database
# ============================================================================
source flow/common/stage.tcl
source flow/common/routed.tcl
source flow/common/register_vt.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route.odb

# Routing again moved the remainder-loop paths by tens of picoseconds against
# their repaired estimate (run P8: -3.9 ps estimated, -78.9 ps routed), so
# the routed wires are kept and only threshold voltages change. No hold
# repair follows, so a register changes only where it keeps 5 ps of hold
# slack, and gates on paths under that margin go to a slower threshold.
routed_threshold_eco 5_2_detail_route 5_3_eco 5 5
