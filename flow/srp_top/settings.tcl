# ============================================================================
# settings.tcl : srp_top implementation settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Column area = (top cell area with scan x cell_growth + bank area) /
# utilization. cell_growth covers the clock tree, hold buffers and repair.
# Offsets snap to grid_x and grid_y, where the site, row and M4 and M5
# track grids meet, so every partition's pins land on top tracks. The south
# channel holds the egress slices beside their pins as well as the crossing
# trunks, and took 728 cells that detailed placement could not place at
# 10.8 um (trial T8), so it is widened at the north channel's expense.
set utilization        0.54
set cell_growth        1.24
set grid_x             0.432
set grid_y             2.16
set edge_margin        2.0
set core_margin_x      0.432
set core_margin_y      0.54
set pair_channel       8.0
set south_channel      16.0
set north_channel      6.0

# ----------------------------------------------------------------------------
# Tag banks
# ----------------------------------------------------------------------------
# West stack mirrored so that its pins face east, east stack unmirrored.
set west_bank_orient   MY
set east_bank_orient   R0
set bank_back_gap      2.16
set bank_stack_gap     4.32

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge west to east: ingress ports, install port, egress ports. Each
# field takes all its bits, lowest first. scripts/pin_file.tcl turns these
# into the pin file, which the pin stage places as written.
set pin_file           flow/srp_top/pins.txt
set pin_layer          M5
set pin_depth          0.432
set install_width      20.0
set control_width      12.0
set scan_out_width     2.0
set ingress_fields     {valid ready data bytes sos eos conn frame}
set install_fields     {valid ready slot entry}
set egress_fields      {valid ready data bytes conn last dsc_valid dsc_ready dsc}
set control_pins       {clk rst_n tck tms tdi tdo trst_n scan_en test_mode}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps at 50 um in both directions. M8 and M9 carry alternating VDD and VSS
# straps, eight pairs to a bump pitch, so each 12 um bump pad covers two
# straps of its own net and two of the other on M9.
set bump_pitch         50.0
set bump_pad           12.0
set mesh_pairs         8
set mesh_width         2.0
set mesh_spacing       1.125

# M6 and M7 straps at twice the density of run T6 take each partition's
# current to its M5 pins over shorter runs. The M6 straps are narrower, so
# M6 keeps most of its signal tracks for the crossing buses.
set m7_strap_width     0.544
set m7_strap_spacing   0.256
set m7_strap_pitch     5.4
set m7_strap_offset    3.0
set m6_strap_width     0.16
set m6_strap_spacing   0.096
set m6_strap_pitch     2.7
set m6_strap_offset    1.5
set m5_strap_width     0.12
set m5_strap_spacing   0.072
set m5_strap_pitch     10.8
set m5_strap_offset    1.5
set macro_halo         2.0
set tap_distance       25

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set place_density      0.60
set scan_chains        16
set scan_column_width  3.24
set sync_first_stage   *sync.stage1*

# ----------------------------------------------------------------------------
# Crossing repeaters
# ----------------------------------------------------------------------------
# At most 120 um of M6 or M7 between repeaters, the distance from a plain
# channel to the column across one partition. Against BUFx4f repeaters and
# BUFx2 port buffers, BUFx6f took 65 ps off u_port0's egress crossing in a
# placed trial, and BUFx12f about 30 ps more a stage at 22 fF.
set repeater_cell      BUFx12f_ASAP7_75t_R
set repeater_span      120.0
set short_hop          20.0
set port_buffer_cell   BUFx6f_ASAP7_75t_R

# Trunk band east of the column: 13 levels a row pair apart, from the
# partitions' halo up to 28 um, so that a path from the west half's pins
# rising in the column still reaches the column's east edge within one span.
set trunk_step         2.16
set trunk_levels       13

# A load in the south channel less than this east of the column stays on
# the south trunk. Those loads are egr0's slice, and from the band their
# paths fell into the channel at u_port2's south-west corner, where the
# router left 1,498 violations (run T22).
set trunk_reach        40.0

# Crossings bound for u_port3 leave the band. They rise between the bank
# stacks to levels of their own, below the banks for the ingress buses and
# above them for the rest, cross u_port2 there and turn down in the channel
# beside u_port3. The east-west buses need about 110 um of M6 at seven free
# tracks a micron (run REL2), so a level takes 15 paths.
set descent_wires      15

# Registers placed by the egress pins: the slices, their resets and the
# egress interface enables. Left in the column and by the partitions'
# north-edge reset pins, the last two missed setup to the egr3 pins and
# slice registers by up to 218 ps (trial T9f).
#
# The command count (u_config.outstanding) stays where global placement puts
# it, beside the accept logic in the column that reads it. Placed by egr0's
# pins, its path to ing0_ready ran back through that logic and missed by
# 57.1 ps in sign-off (run T22). Midway to the ingress pins it missed by
# 88.2 ps after the tree stage (run T24b).
set slice_pattern      {^(u_egr[0-9]_slice\.|u_egr[0-9]_(dsc_)?enable\.|u_reset\.slice_rst_n)}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set bank_master        fakeram_256x64
set bank_clock_pin     clk
set register_pattern   SDFH*
set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_delay_buffer BUFx4f_ASAP7_75t_R
set bank_clock_buffer  BUFx4f_ASAP7_75t_R
set cluster_sinks      12
set cluster_diameter   20
set feed_offset        2.0
set balance_tolerance  10.0
set balance_limit      30
set leaf_limit         40.0
set port_leaf_limit    20.0
set south_feed_span    100.0
set setup_margin       30
set hold_margin        15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M6 is the only horizontal layer over the partitions, where the buses
# between the west and east halves cross. With the platform's 25% derate
# on every layer, global route overflowed by about 30,000 on M2, M4 and M6
# after three iterations. Derating M2 to M5 by 15% and M6 and M7 not at
# all left 708 after 30 iterations. On the slices' tree of trial T12, the
# same left 104 (95 of them on M6 beside the column), and with no derating
# at all 5; the misses before repair fell from -275.4 ps, -18.9 ns to
# -223.2 ps, -3.5 ns at SS. But with no derating, M2 and M4 were packed
# full, and detailed routing stalled at about 33,000 violations (shorts
# and end-of-line keep-outs on M2 to M5) after three passes in trials
# T12d and T12e, where run T6 routed clean at 0.15. The repair at global
# route now ends at any overflow (T12c: 104 to none in 37 minutes).
set lower_adjustment   0.15
set upper_adjustment   0.0
set route_iterations   30
