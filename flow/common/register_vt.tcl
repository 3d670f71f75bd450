# ============================================================================
# register_vt.tcl : faster scan flip-flops at the heads of failing paths
# ============================================================================
# The resizer never swaps a scan flip-flop, since SDF* stays on the don't-use
# list that keeps scan cells out of synthesis. The RVT SDFHx1 takes 85 ps
# from clock to QN at SS, and the worst path of run P20c's clock tree stage
# gained 26 ps with the LVT cell of the same footprint and 38 ps with the
# SLVT one. A register whose output misses the setup margin takes the SLVT
# cell. With a hold margin given, a register keeps its own cell where the
# swap would leave any of its data pins or its output with less hold slack
# than that. Slacks are in ps.
proc swap_launch_registers {setup_margin {hold_margin ""}} {
  set db [ord::get_db]

  # Registers short of the setup margin
  set candidates {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*_ASAP7_75t_R || ref_name =~ SDFH*_ASAP7_75t_L"] {
    set output [get_pins -quiet [get_full_name $cell]/QN]
    if {$output eq ""} {
      continue
    }
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack < $setup_margin} {
      lappend candidates $cell
    }
  }

  # All of them at once, then back where hold falls short
  set swapped {}
  foreach cell $candidates {
    set inst [sta::sta_to_db_inst $cell]
    set old_master [$inst getMaster]
    set new_master [$db findMaster [regsub {_[A-Z]+$} [$old_master getName] _SL]]
    if {$new_master eq "NULL"} {
      error "no SLVT twin of [$old_master getName]"
    }
    $inst swapMaster $new_master
    lappend swapped [list $cell $inst $old_master]
  }
  refresh_timing

  set short {}
  if {$hold_margin ne ""} {
    foreach entry $swapped {
      lassign $entry cell inst old_master
      set name [get_full_name $cell]
      foreach pin [get_pins -quiet "$name/QN $name/D $name/SI"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin} {
          lappend short $entry
          break
        }
      }
    }
    foreach entry $short {
      lassign $entry cell inst old_master
      $inst swapMaster $old_master
    }
    refresh_timing
  }
  puts "Launch registers: [expr {[llength $swapped] - [llength $short]}] swapped to SLVT, [llength $short] kept for hold"
}

# After a swap, the incremental update left the SI pin of a swapped register
# without a required time, so that the worst slack read -1126 ps where no
# path missed by more than 21 ps. Timing is found again in full.
proc refresh_timing {} {
  sta::find_timing_cmd 1
}
