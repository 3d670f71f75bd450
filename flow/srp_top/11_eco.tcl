# ============================================================================
# 11_eco.tcl : srp_top threshold-voltage ECO on the routed database
# ============================================================================
source flow/srp_top/views.tcl
source flow/common/routed.tcl
set ::clock_tree_built 1
open_top_stage 11_detail_route.odb

# A routed ECO that rerouted the top took 43 minutes and more than the
# session allowed (run T6), so the routed wires are kept and only threshold
# voltages change.
routed_threshold_eco 11_detail_route 11_eco 5
report_partition_skew $::env(BUILD_DIR)/reports/11_eco_skew.txt
