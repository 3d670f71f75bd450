# ============================================================================
# settings.tcl : srp_port implementation settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core area = (scanned cell area x cell_growth + macro area) / utilization.
# cell_growth covers taps, repair buffers and the clock tree still to come.
# 1.15 left the final database at 51.9% (run P6: cells 10,237 um2 after
# synthesis cells of about 9,380 um2), so the growth is taken as 1.09.
set utilization        0.54
set cell_growth        1.09
set aspect_ratio       2.2
set core_margin_x      0.432
set core_margin_y      0.54
set die_step_x         0.432
set die_step_y         0.54

# The outline was frozen at RTL freeze. The closure's RTL derives a die of
# 110.592 x 239.76 um (run P10), over the die-area goal, so the frozen die
# is used and the utilization rises to about 54.6%.
set frozen_die_width   110.16
set frozen_die_height  238.68

# The core takes the top's margins of eight sites and two rows. Margins of
# 1.296 and 1.08 um held no ring or pin and left 3.2% of the frozen die
# outside the core, whose cells then filled 56.3% of it (run P21b).

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# West column from the north: u_hdr_a, then u_state, both mirrored so that
# their pins face east. u_hdr_b stands at the north-east corner facing west.
set west_macros        {u_hdr_a u_state}
set east_macros        {u_hdr_b}
set west_orientation   MY
set east_orientation   R0
set macro_halo         2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South edge, west to east. Each name takes all its bits, lowest first, or
# the range given. The egress readies load every output register of their
# channel, so each stands in the middle of its channel's pins.
set pin_layer          M5
set pin_depth          0.3
set south_pins {
  ing_data ing_bytes ing_sos ing_eos ing_conn ing_frame ing_valid ing_ready
  port_id cfg_enable
  lkp_req_valid lkp_req_ready lkp_req_slot lkp_req_tag
  lkp_rsp_valid lkp_rsp_tag lkp_rsp_entry
  clr_valid clr_conn clr_done
  evt_desc evt_hit evt_miss evt_error evt_reserved
  bist_req bist_done bist_fail
  egr_valid egr_data[0:63] egr_ready egr_data[64:127] egr_bytes egr_conn egr_last
  egr_dsc_valid egr_dsc[0:47] egr_dsc_ready egr_dsc[48:95]
}

# North edge, as a share of the die width. Each chain's scan pins sit above
# its stripe, and the clock and control pins at the centre.
set north_pins {
  scan_in[0]   0.0625    scan_out[0]  0.1875
  scan_in[1]   0.3125    scan_out[1]  0.4375
  scan_en      0.47      test_mode    0.48
  clk          0.50      rst_n        0.52
  scan_in[2]   0.5625    scan_out[2]  0.6875
  scan_in[3]   0.8125    scan_out[3]  0.9375
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        2.976
set strap_offset       1.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density      0.60
set tap_distance       25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        4
set scan_column_width  3.24
set sync_first_stage   ""

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Fanout limit of every repair from 3_2_resize on
set max_fanout         32
