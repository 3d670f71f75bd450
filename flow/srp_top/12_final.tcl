# ============================================================================
# 12_final.tcl : fill, final database, netlist and parasitics
# ============================================================================
source flow/srp_top/views.tcl
source flow/common/routed.tcl
set ::clock_tree_built 1
open_top_stage 11_eco.odb

finish_routed {12_final.odb final.odb} $::env(BUILD_DIR)/reports/12_final_timing.rpt
report_partition_skew $::env(BUILD_DIR)/reports/12_final_skew.txt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/reports/12_final.png
