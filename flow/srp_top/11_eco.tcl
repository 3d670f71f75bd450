# ============================================================================
# 11_eco.tcl : srp_top threshold-voltage ECO on the routed database
# ============================================================================
source flow/srp_top/views.tcl
source flow/srp_top/settings.tcl
source flow/common/routed.tcl
set ::clock_tree_built 1
open_top_stage 11_detail_route.odb

# ----------------------------------------------------------------------------
# Clock balance on the routed wires
# ----------------------------------------------------------------------------
# The tree is balanced against the partitions on global route parasitics.
# Routed, the top's registers came 52 ps after the partitions' at SS, which
# the ingress crossings lost in full (run T20b). Where the top is late, the
# buffers of its register tree take the faster threshold voltage of the
# same footprint, a level at a time from the root, until the gap is under
# the balance tolerance. A level that leaves a larger gap the other way is
# taken back.
proc register_tree_levels {root} {
  set block [ord::get_db_block]
  set levels {}
  set level [list [$block findInst $root]]
  while {[llength $level]} {
    lappend levels $level
    set next {}
    foreach inst $level {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
          lappend next $load
        }
      }
    }
    set level $next
  }
  return $levels
}

# The input and output budgets count from the top's mean register arrival,
# and the partitions' registers capture the ingress buses, so the means are
# balanced here. Balanced by the midpoints of their spreads in T24's first
# routed ECO, the top's mean stood 35 ps after the partitions' and the final
# report gave ing3_data -96.4 ps.
proc mean_gap {} {
  set arrivals [clock_arrivals ss]
  set partitions {}
  dict for {group times} $arrivals {
    if {$group ne "top"} {
      lappend partitions [lindex $times 1]
    }
  }
  set partition_mean [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
  return [expr {[lindex [dict get $arrivals top] 1] - $partition_mean}]
}

proc balance_routed_tree {} {
  global balance_tolerance
  set db [ord::get_db]
  set gap [mean_gap]
  puts [format "Routed clock balance: top registers' mean %+.1f ps from the partitions' at SS" $gap]
  foreach level [register_tree_levels clk_registers] {
    if {$gap < $balance_tolerance} {
      break
    }
    set swapped {}
    foreach inst $level {
      set name [[$inst getMaster] getName]
      if {[regsub {_R$} $name _L faster] && [$db findMaster $faster] ne "NULL"} {
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster [$db findMaster $faster]
      }
    }
    if {![llength $swapped]} {
      continue
    }
    set new_gap [mean_gap]
    if {-$new_gap > $gap} {
      foreach entry $swapped {
        [lindex $entry 0] swapMaster [lindex $entry 1]
      }
      puts [format "  level of %d buffers taken back: %+.1f ps" [llength $swapped] $new_gap]
      break
    }
    set gap $new_gap
    puts [format "  %d buffers to the faster threshold voltage: %+.1f ps" [llength $swapped] $gap]
  }
}

# A routed ECO that rerouted the top took 43 minutes and more than the
# session allowed (run T6), so the routed wires are kept and only threshold
# voltages change.
routed_threshold_eco 11_detail_route 11_eco 5 "" balance_routed_tree
report_partition_skew $::env(BUILD_DIR)/reports/11_eco_skew.txt
