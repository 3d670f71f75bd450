# ============================================================================
# routed.tcl : threshold-voltage ECO and final stage after routing
# ============================================================================

# ----------------------------------------------------------------------------
# Threshold-voltage ECO
# ----------------------------------------------------------------------------
# The resizer chooses the swaps here, under the global router's incremental
# mode, since its database callbacks fail on a swapped master otherwise. In
# that mode the resizer drops the wires of every net on a swapped cell (81
# nets in run P10), so this session's database is not saved. The swaps are
# applied to the routed database in a session of their own, which fails if
# any wire is lost.
proc routed_threshold_eco {routed eco setup_margin {register_hold_margin ""}} {
  extract_corner_parasitics $::env(BUILD_DIR)/$eco.spef
  set before_report $::env(BUILD_DIR)/reports/${eco}_timing_before.rpt
  report_corner_timing $before_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $before_report

  array set old_master {}
  foreach inst [[ord::get_db_block] getInsts] {
    set old_master([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$register_hold_margin ne ""} {
    swap_launch_registers $setup_margin $register_hold_margin
  }
  threshold_voltage_eco $setup_margin

  set swap_list $::env(BUILD_DIR)/${eco}_swaps.txt
  set swap_file [open $swap_list w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $old_master([$inst getName])} {
      puts $swap_file [list [$inst getName] $master]
    }
  }
  close $swap_file

  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env VT_SWAP_INPUT=$::env(BUILD_DIR)/$routed.odb VT_SWAP_LIST=$swap_list \
    VT_SWAP_OUTPUT=$::env(BUILD_DIR)/$eco.odb \
    $openroad -exit -no_init -threads 1 flow/common/vt_swap_apply.tcl >@ stdout 2>@ stderr

  # The figures after the swaps come from this session, on the parasitics
  # read before them. The final stage reports the saved database.
  set after_report $::env(BUILD_DIR)/reports/${eco}_timing.rpt
  report_corner_timing $after_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $after_report
  report_design_area
}

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------
# The router's patches are lost at extraction, so every database and view of
# the layout is written first.
proc finish_routed {databases timing_report} {
  place_plain_fillers
  foreach database $databases {
    save_stage $database
  }
  write_final_views

  extract_corner_parasitics $::env(BUILD_DIR)/final.spef
  report_corner_timing $timing_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
  report_design_area
}
