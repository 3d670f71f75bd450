# ============================================================================
# srp_top_capture.sdc : srp_top scan capture mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000  [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# At-speed capture runs with shift off and test mode on.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Partition outputs
# ----------------------------------------------------------------------------
set zero_pins {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 94 95} {
  lappend zero_pins "u_port*/egr_dsc\[$bit\]"
}

# A placement descriptor has bits 15:0 at zero, and its kind (1 or 2) leaves
# bits 95:94 at zero. Each partition ties them, so its timing view has no arc
# there. They are held constant here rather than left unconstrained.
set_case_analysis 0 [get_pins $zero_pins]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 20 [get_ports egr* -filter "direction == output"]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tag-bank SRAMs have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
set_input_delay  {*}$outside -max 450 [get_ports ing* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports ing* -filter "direction == input"]
set_output_delay {*}$outside -max 450 [get_ports ing* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports ing* -filter "direction == output"]

# Install
set_input_delay  {*}$outside -max 400 [get_ports tid_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports tid_* -filter "direction == input"]
set_output_delay {*}$outside -max 400 [get_ports tid_ready]
set_output_delay {*}$outside -min 0   [get_ports tid_ready]

# Egress
set_input_delay  {*}$outside -max 500 [get_ports egr* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports egr* -filter "direction == input"]
set_output_delay {*}$outside -max 500 [get_ports egr* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports egr* -filter "direction == output"]

# Scan
# Scan pins are used in shift mode only, and take 40% of the clk period in
# every mode.
set_input_delay  {*}$outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# Partition scan inputs
# A partition samples scan_in only while scan_en is high, which this mode
# holds low, but its timing view cannot show that condition. The half-cycle
# paths from the lockup latches into scan_in are timed in shift mode only.
set_false_path -through [get_pins u_port*/scan_in*]

# ----------------------------------------------------------------------------
# tck interface
# ----------------------------------------------------------------------------
set tap_outside [at_mean_arrival tck]

set_input_delay  {*}$tap_outside -max 8000 [get_ports {tms tdi trst_n}]
set_input_delay  {*}$tap_outside -min 0    [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# With test_mode high, rst_n passes the synchroniser to the registered
# resets and the interface gates, and a pattern sets it like any other
# input, so it is timed against clk with the scan pins' 40%, hold included.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# The memory-test start crosses from tck to clk through a synchroniser, and
# done and fail return to tck, loaded on the synchronised edge of done. Each
# direction is bounded to one clk period to keep the bits together.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
