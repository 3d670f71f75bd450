# ============================================================================
# resize.tcl : srp_port port buffers and electrical repair
# ============================================================================
source flow/common/stage.tcl
source flow/srp_port/settings.tcl
open_stage 3_1_global_place.odb

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell per constant, whose net then runs to flip-flops
# across the partition. Each load gets its own tie beside it.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

free_test_inputs
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout, then setup
# ----------------------------------------------------------------------------
# One BUFx24 in u_conn_state drove 74 write-buffer loads in a 25 x 28 um
# patch, and its routed wire gave the far loads 340 ps of slew and 113 ps of
# delay (run P13), so fanout is limited from here on.
set_max_fanout $max_fanout [current_design]
repair_design
hold_test_inputs
repair_timing -setup -repair_tns 25 -max_utilization 70
global_connect
report_design_area

save_stage 3_2_resize.odb
