# ============================================================================
# 5_1_global_route.tcl : srp_port global route on M2 to M5
# ============================================================================
source flow/common/stage.tcl
source flow/srp_port/settings.tcl
source flow/common/register_vt.tcl
set ::clock_tree_built 1
open_stage 4_1_cts.odb

# Overflow summed over a congestion report's gcells
proc report_overflow {report} {
  set total 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match overflow} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr total $overflow
    }
    close $channel
  }
  puts "Global route overflow: $total"
  return $total
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M2 to M5, the partition's own layers, and the clock on
# M4 and M5.
set layer_adjustment 0.25
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $layer_adjustment
set congestion_report $::env(BUILD_DIR)/reports/5_1_congestion.rpt
file delete $congestion_report

pin_access
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $congestion_report \
  -allow_congestion \
  -verbose

# A route with overflow is kept for inspection and the stage fails, since
# the detailed router would only turn it into shorts.
if {[report_overflow $congestion_report] > 0} {
  save_stage 5_1_global_route_overflow.odb
  error "global route left overflow, see $congestion_report"
}

# ----------------------------------------------------------------------------
# Repair on routed wire lengths
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/5_1_global_route_timing_before_repair.rpt

# Without flags, global_route -start_incremental sets 50 congestion
# iterations for every parasitics update that the repairs ask for; the
# top's route stage spent more than 14 minutes in one such update (run
# T12). The stage fails below on any overflow left at the route's end.
global_route -start_incremental -allow_congestion -congestion_iterations 0
# Slew and capacitance keep a 20% margin: with 10%, 27 pins ended over the
# 320 ps limit after detailed route (run P7). The routed ECO swaps
# threshold voltage only, so setup keeps 30 ps for the detailed route,
# which moved the remainder-loop paths by up to 75 ps (run P8). Gate
# cloning and load splitting are left out: a split buffer on a loop
# register's output was P8's worst path once routed.
set setup_margin 30
set hold_margin  15
free_test_inputs
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 20 -cap_margin 20
hold_test_inputs
# The registers at the heads of failing paths go to SLVT first, since the
# resizer leaves scan cells alone. The hold repair below buffers the paths
# that the faster registers make too short.
swap_launch_registers $setup_margin

# Setup repair takes the worst quarter of the failing endpoints, for at
# most 1,000 steps. The worst path alone left 564 endpoints failing and a
# TNS of -8.6 ns (run P6). All of them, 1,980 in run P17, took 2.5 s a step
# and gained little after the first 500 steps (WNS -46 ps, then -44 ps
# after two hours). The quarter gained no WNS after about 1,000 steps in
# trial P18 (-13.0 ps) and 850 in run P20 (-24.8 ps), which went on past
# 1,100 steps. -verbose prints each step, so that a slow repair shows where
# it is.
repair_timing -setup -setup_margin $setup_margin -repair_tns 25 -max_iterations 1000 \
  -max_utilization 70 -sequence vt_swap,sizeup,swap,buffer -verbose
free_test_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -max_utilization 70

repair_input_hold $hold_margin

# scan_in[0] kept 15 ps here and ended 3.8 ps short of hold after the
# detailed route (run P10b), so the scan inputs, four paths, keep 35 ps.
set scan_hold_margin 35
repair_input_hold $scan_hold_margin [get_ports scan_in*]
hold_test_inputs
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion_report
if {[report_overflow $congestion_report] > 0} {
  save_stage 5_1_global_route_overflow.odb
  error "global route left overflow after repair, see $congestion_report"
}

save_stage 5_1_global_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/5_1_global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(BUILD_DIR)/reports/5_1_global_route_timing.rpt
report_design_area
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(BUILD_DIR)/reports/5_1_global_route.png
