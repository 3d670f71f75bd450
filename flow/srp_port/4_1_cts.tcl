# ============================================================================
# 4_1_cts.tcl : srp_port clock tree and timing repair
# ============================================================================
source flow/common/stage.tcl
source flow/srp_port/settings.tcl
source flow/common/clock_feed.tcl
open_stage 3_3_detail_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Latency and skew at each corner alone, since a report over both corners
# sets the fast corner's earliest arrival against the slow corner's latest
proc report_clock_tree {report} {
  set channel [open $report w]
  close $channel
  foreach corner {ss ff} {
    report_clock_latency -scenes $corner >> $report
    report_clock_skew -scenes $corner >> $report
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm clk] getNet]
set registers [clock_net_registers $clock_net SDFH*]
set sram_clock_pin clk
set srams [detach_macro_clocks "ref_name =~ fakeram_*" $sram_clock_pin $clock_net]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The platform's clock wire model is 51 ohm/um. The tree is routed mostly on
# M5, at 19 ohm/um.
set_wire_rc -clock -layer M5

set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers     {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis \
  -clk_nets [$clock_net getName] \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock feed
# ----------------------------------------------------------------------------
# Fed from the branch above the nearest register's leaf, each SRAM stays
# level with its registers without loading a leaf with its pin and wire.
set sram_clock_buffer BUFx4f_ASAP7_75t_R
feed_macro_clocks $srams $sram_clock_pin $registers $sram_clock_buffer 1
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, which the
# SDC finds once the tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement
report_clock_tree $::env(BUILD_DIR)/reports/4_1_cts_clock_before_repair.rpt
report_corner_timing $::env(BUILD_DIR)/reports/4_1_cts_timing_before_repair.rpt

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------
# Slew and capacitance are repaired first, with the test inputs free as in
# 3_2_resize.
free_test_inputs
set_max_fanout $max_fanout [current_design]
repair_design

# Hold is repaired with scan_en and test_mode still free, so that shift paths
# get their buffers too. The margin covers the few picoseconds that timing
# inside the top loses against the partition alone.
hold_test_inputs
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_utilization 70
free_test_inputs
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -max_utilization 70
hold_test_inputs

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 4_1_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_timing $::env(BUILD_DIR)/reports/4_1_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(BUILD_DIR)/reports/4_1_cts_timing.rpt
report_clock_tree $::env(BUILD_DIR)/reports/4_1_cts_clock.rpt
report_design_area
