# ============================================================================
# views.tcl : partition views and shared procedures of the top stages
# ============================================================================
source flow/common/stage.tcl

# The partition has a timing view for each corner, unlike the SRAMs.
proc read_partition_views {} {
  foreach {corner view} {ss SS ff FF} {
    read_liberty -corner $corner $::env(TOP_PORT_VIEWS)/srp_port_$view.lib
  }
}

proc open_top_stage {database} {
  read_corner_libraries
  read_partition_views
  read_db $::env(BUILD_DIR)/$database
  read_stage_constraints func
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    model_partition_latency
  }
}

# The partition's view counts its own tree into every arc. While the top's
# clock is ideal, its clk pins are pulled early by that latency, as the
# balanced tree will do, or every partition path would look a tree late.
# The slow view sets the late value and the fast view the early one.
proc model_partition_latency {} {
  set late [partition_middle_latency SS]
  set early [partition_middle_latency FF]
  set pins [get_pins -of_objects [get_cells -filter "ref_name == srp_port"] -filter "name == clk"]
  set_clock_latency -max [expr {-$late}] $pins
  set_clock_latency -min [expr {-$early}] $pins
}

proc unset_partition_latency {} {
  unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == srp_port"] -filter "name == clk"]
}

# ----------------------------------------------------------------------------
# Partition constraints without drivers
# ----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc, clk
# included, so set_driving_cell is skipped while a view's SDC is read.
proc read_sdc_without_drivers {sdc} {
  rename ::set_driving_cell ::set_driving_cell_kept
  proc ::set_driving_cell {args} {}
  read_sdc $sdc
  rename ::set_driving_cell {}
  rename ::set_driving_cell_kept ::set_driving_cell
}

# ----------------------------------------------------------------------------
# Clock arrival across partitions and top
# ----------------------------------------------------------------------------
# A partition's registers see the top's arrival at its clk pin plus the
# latency inside it, which its view gives as min and max clock tree paths.
# A view written with an ideal clock has no tree inside, and its clock tree
# paths only trace the unbuffered clock net, so they count as zero.
proc partition_tree_latency {view side} {
  if {$::env(PORT_CLOCK_TREE) ne "1"} {
    return 0.0
  }
  set channel [open $::env(TOP_PORT_VIEWS)/srp_port_$view.lib]
  set text [read $channel]
  close $channel
  set clock_pin [string first {pin("clk")} $text]
  set arc [string first "timing_type : ${side}_clock_tree_path" $text $clock_pin]
  if {$clock_pin < 0 || $arc < 0} {
    error "srp_port_$view.lib has no $side clock tree path on clk"
  }
  regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value
  return $value
}

proc partition_middle_latency {view} {
  return [expr {([partition_tree_latency $view min] + [partition_tree_latency $view max]) / 2.0}]
}

# Earliest, mean and latest clk arrival in ps at one corner: the top's
# registers under "top", each partition's registers under its name.
proc clock_arrivals {corner} {
  set view [string toupper $corner]
  set found {}
  set times {}
  dict for {pin time} [register_clock_arrivals $corner] {
    lappend times $time
  }
  dict set found top [list [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]

  set inside_min [partition_tree_latency $view min]
  set inside_max [partition_tree_latency $view max]
  foreach cell [get_cells -filter "ref_name == srp_port"] {
    set at_pin [clock_pin_arrival [sta::find_pin [get_full_name $cell]/clk] $corner]
    dict set found [get_full_name $cell] [list [expr {$at_pin + $inside_min}] \
      [expr {$at_pin + ($inside_min + $inside_max) / 2.0}] [expr {$at_pin + $inside_max}]]
  }
  return $found
}

proc report_partition_skew {report} {
  set channel [open $report w]
  puts $channel [format "%-6s %-18s %9s %9s %9s" Corner Registers "Early ps" "Mean ps" "Late ps"]
  foreach corner {ss ff} {
    set early 1e9
    set late -1e9
    dict for {group times} [clock_arrivals $corner] {
      lassign $times first middle last
      puts $channel [format "%-6s %-18s %9.1f %9.1f %9.1f" $corner $group $first $middle $last]
      set early [expr {min($early, $first)}]
      set late [expr {max($late, $last)}]
    }
    puts $channel [format "%-6s %-18s %9.1f" $corner "skew" [expr {$late - $early}]]
  }
  close $channel
  set channel [open $report]
  puts [read $channel]
  close $channel
}

# ----------------------------------------------------------------------------
# Balance between partitions and top
# ----------------------------------------------------------------------------
# Middle of the top's register arrivals less the middle of the partitions'
# at SS, in ps
proc clock_gap {} {
  set arrivals [clock_arrivals ss]
  set early 1e9
  set late -1e9
  dict for {group times} $arrivals {
    if {$group ne "top"} {
      set early [expr {min($early, [lindex $times 0])}]
      set late [expr {max($late, [lindex $times 2])}]
    }
  }
  lassign [dict get $arrivals top] first middle last
  return [expr {($first + $last - $early - $late) / 2.0}]
}

# Delay buffers go at the head of whichever side is early. The gap command
# gives the first side of heads less the second in ps. A stage is added only
# while the gap exceeds half of the last stage's delay, so the loop never
# overshoots by more than it closes.
proc balance_clock_sides {heads x y prefix parasitics gap_command} {
  global balance_tolerance balance_limit feed_offset clock_delay_buffer
  lassign [dict keys $heads] first second
  set stage_delay 0.0
  set previous ""
  for {set stage 0} {$stage < $balance_limit} {incr stage} {
    set gap [$gap_command]
    if {$previous ne ""} {
      set stage_delay [expr {abs($gap - $previous)}]
    }
    puts [format "Balance stage %d: %s %+.1f ps from the %s" $stage $first $gap $second]
    if {abs($gap) < $balance_tolerance || abs($gap) < $stage_delay / 2.0} {
      break
    }
    set side [expr {$gap > 0 ? $second : $first}]
    set head [get_pins [dict get $heads $side]]
    insert_clock_buffer $clock_delay_buffer [get_name [get_nets -of_objects $head]] $head [expr {$x + $feed_offset * ($stage + 1)}] $y \
      ${prefix}_$stage ${prefix}ed_$stage
    dict set heads $side ${prefix}_$stage/A
    estimate_parasitics $parasitics
    set previous $gap
  }
  puts "Delay stages added: $stage"
  return $heads
}

# ----------------------------------------------------------------------------
# Global route overflow
# ----------------------------------------------------------------------------
# Overflow summed over a congestion report's gcells
# The router writes no report when no gcell overflows.
proc report_overflow {report} {
  set text ""
  if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
  }
  set total 0
  set cells 0
  foreach {match overflow} [regexp -all -inline {overflow:(\d+)} $text] {
    incr total $overflow
    incr cells
  }
  puts "Global route overflow: $total in $cells gcells ([file tail $report])"
}

# ----------------------------------------------------------------------------
# Logic cones
# ----------------------------------------------------------------------------
# Combinational cells reached from the given nets towards the loads
# (forward) or the drivers (backward), stopping at registers and macros
proc logic_cone {nets direction} {
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach pin [$inst getITerms] {
        if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}
