# ============================================================================
# routed.tcl : threshold-voltage ECO and final stage after routing
# ============================================================================

# ----------------------------------------------------------------------------
# Threshold-voltage ECO
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival of the registers, which the
# SDC finds when it is read. Read before the extracted parasitics, it counted
# the top's input paths from 438.8 ps where the routed mean was 503.8 ps (run
# T22), so both stages read it again once the parasitics are in.
# The resizer chooses the swaps here, under the global router's incremental
# mode, since its database callbacks fail on a swapped master otherwise. In
# that mode the resizer drops the wires of every net on a swapped cell (81
# nets in run P10), so this session's database is not saved. The swaps are
# applied to the routed database in a session of their own, which fails if
# any wire is lost.
proc routed_threshold_eco {routed eco setup_margin {hold_margin ""} {clock_command ""}} {
  extract_corner_parasitics $::env(BUILD_DIR)/$eco.spef
  read_stage_constraints
  set before_report $::env(BUILD_DIR)/reports/${eco}_timing_before.rpt
  report_corner_timing $before_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $before_report

  array set old_master {}
  foreach inst [[ord::get_db_block] getInsts] {
    set old_master([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$clock_command ne ""} {
    {*}$clock_command
  }
  if {$hold_margin ne ""} {
    swap_launch_registers $setup_margin $hold_margin
  }
  threshold_voltage_eco $setup_margin
  if {$hold_margin ne ""} {
    slow_short_paths $hold_margin
  }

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
# Short paths on the routed database
# ----------------------------------------------------------------------------
# Run P21's final database missed hold at FF by 0.5 ps in sign-off, on
# scan_in[0] through an LVT input buffer, where the flow's own report gave
# +0.2 ps. Each path under the hold margin takes the next slower threshold
# voltage on the gate nearest its endpoint that has setup slack to spare,
# for at most ten rounds. Registers are left alone.
proc slow_short_paths {hold_margin} {
  set db [ord::get_db]
  set setup_floor 20.0
  set slower {SL L L R}
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $master] || ![regexp {^(.*)_(SL|L)$} $master -> base vt]} {
          continue
        }
        set setup_slack [get_property $pin slack_max]
        if {$setup_slack eq "" || $setup_slack < $setup_floor} {
          continue
        }
        set new_master [$db findMaster ${base}_[dict get $slower $vt]]
        if {$new_master eq "NULL"} {
          continue
        }
        [sta::sta_to_db_inst [get_cells -of_objects $pin]] swapMaster $new_master
        incr swapped
        set changed 1
        break
      }
    }
    refresh_timing
    if {!$changed} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]]
  puts "Short paths: $swapped cells to a slower threshold voltage, $left endpoints left under $hold_margin ps"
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
  read_stage_constraints
  report_corner_timing $timing_report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
  report_design_area
}
