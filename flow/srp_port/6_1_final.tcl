# ============================================================================
# 6_1_final.tcl : srp_port fill, final views and signed timing
# ============================================================================
source flow/common/stage.tcl
source flow/common/routed.tcl
set ::clock_tree_built 1
open_stage 5_3_eco.odb

finish_routed final.odb $::env(BUILD_DIR)/reports/6_1_final_timing.rpt
set clock_report $::env(BUILD_DIR)/reports/6_1_final_clock.rpt
close [open $clock_report w]
foreach corner {ss ff} {
  report_clock_latency -scenes $corner >> $clock_report
}
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/reports/6_1_final.png
