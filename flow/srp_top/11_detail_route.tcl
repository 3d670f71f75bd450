# ============================================================================
# 11_detail_route.tcl : detailed route on M2 to M7
# ============================================================================
source flow/srp_top/views.tcl
source flow/srp_top/settings.tcl
set ::clock_tree_built 1
open_top_stage 10_global_route.odb

if {![grt::have_routes]} {
  error "10_global_route.odb holds no global route"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A trial can stop the router after a given pass, with the stock flow's
# variable, to judge a database that still holds violations.
set stop_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend stop_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/11_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1 \
  {*}$stop_args

if {![design_is_routed]} {
  error "the design has unrouted nets"
}

save_stage 11_detail_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set markers 0
set report [open $::env(BUILD_DIR)/reports/11_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
puts "Router DRC markers: $markers"
report_design_area
