# ============================================================================
# srp_port_shift.sdc : srp_port constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift at 100 MHz. scan_en is left free, so that its paths to the scan
# flip-flops are timed at the shift period, which the capture procedure of
# the test procedures (section 1.3) rests on.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports egr_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress from the transport engine
set ingress_in [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$outside -max 675 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 800 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

# Egress to the slices beside the egress pins
set egress_out [get_ports -filter "direction == output" egr_*]
set egress_in [get_ports {egr_ready egr_dsc_ready}]
set_output_delay {*}$outside -max 700 $egress_out
set_output_delay {*}$outside -min 0 $egress_out
set_input_delay {*}$outside -max 600 $egress_in
set_input_delay {*}$outside -min 0 $egress_in

# From top registers: lookup responses, clear, memory test, configuration, reset
set from_top [get_ports {lkp_req_ready lkp_rsp_* clr_valid clr_conn* bist_req cfg_enable port_id* rst_n}]
set_input_delay {*}$outside -max 300 $from_top
set_input_delay {*}$outside -min 0 $from_top

# To top logic: lookup requests, clear done, events, memory test results
set to_top [get_ports {lkp_req_valid lkp_req_slot* lkp_req_tag* clr_done evt_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 450 $to_top
set_output_delay {*}$outside -min 0 $to_top

# Scan
set_input_delay {*}$outside -max 5500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max 4500 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
