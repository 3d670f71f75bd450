# ============================================================================
# 10_global_route.tcl : global route on M2 to M7
# ============================================================================
source flow/srp_top/views.tcl
source flow/srp_top/settings.tcl
source flow/common/clock_feed.tcl
source flow/srp_top/clock_sides.tcl
set ::clock_tree_built 1
open_top_stage 9_cts.odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry the
# bump mesh alone, and the partitions' M1 to M5 are kept out by their
# abstracts.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $lower_adjustment
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $upper_adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete {*}[glob -nocomplain $::env(BUILD_DIR)/reports/10_congestion*.rpt]

# After each round of congestion iterations that leaves overflow, the
# router drops one clock net's wide rule and starts the round again
# (GRT-0273), so the route of trials T9h and T10a never ended. The tree is
# routed at the default width and spacing instead. Iterations are cut off
# at route_iterations, and what overflow is left goes to the detailed
# router, which reports any marker it cannot clear.
set ruled_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled_nets
  }
}
puts "Clock rules taken off $ruled_nets nets"

# Resistance-aware layer assignment puts the long crossing buses on M6 and
# M7. Without it they stayed on M2 to M4 in the south channel, and SS setup
# after repair was -310.6 ps against -111.3 ps with it, for 1,305 M6
# overflows against 698.
pin_access
global_route \
  -congestion_iterations $route_iterations \
  -congestion_report_file $::env(BUILD_DIR)/reports/10_congestion.rpt \
  -allow_congestion \
  -resistance_aware \
  -verbose
report_overflow $::env(BUILD_DIR)/reports/10_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed wire lengths
# ----------------------------------------------------------------------------
# The crossing buses are longer routed than placement estimated, so slew,
# setup and hold are repaired again. The incremental route reroutes only the
# nets that the repair touched.
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/10_global_route_timing_before_repair.rpt
report_partition_skew $::env(BUILD_DIR)/reports/10_global_route_skew_before_repair.txt

# ----------------------------------------------------------------------------
# Balance on routed clock wires
# ----------------------------------------------------------------------------
# Routed clock wires are slower than the placement estimate on which the
# tree was balanced, and the sides need not slow alike. In trials of run
# T6 the top's registers came 60 ps ahead of the partitions at SS after
# global route, and 13 ps once the late leaves were fed again. In trial T16
# and release run REL2 the south channel's registers, behind 400 um of feed,
# came up to 170 ps after the column's once routed (register spread 145.9
# and 161.5 ps at SS), though the tree had levelled the two on placement
# estimates. The south tree is first brought level with the column, then
# the top's registers with the partitions. Delay stages go in front of the
# early side, as many as the gap holds of the delay of the tree stage's
# first delay buffer.

# The two loads of a split net, as {side head other head}: side is the one
# whose chain of delay stages leads to an instance matching pattern
proc split_heads {split pattern} {
  set heads {}
  foreach iterm [[[ord::get_db_block] findNet $split] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    while {[regexp {^clk_.*delay_[0-9]+$} [$inst getName]]} {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set inst [$load getInst]
        }
      }
    }
    set side [expr {[regexp $pattern [$inst getName]] ? "side" : "other"}]
    dict set heads $side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[dict size $heads] != 2} {
    error "$split has no load leading to $pattern, or no other"
  }
  return $heads
}

# Registers on the clock tree below an instance's output
proc tree_registers {root} {
  set registers [dict create]
  set output [[[ord::get_db_block] findInst $root] getFirstOutput]
  set nets [list [$output getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set registers [$inst getName] 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {![dict size $registers]} {
    error "no register below $root"
  }
  return $registers
}

# count delay stages in front of head, named prefix_0 upward
proc insert_route_delays {head count prefix} {
  global clock_delay_buffer feed_offset
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin [get_pins $head]] getAvgXY] found head_x head_y
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_clock_buffer $clock_delay_buffer [get_name [get_nets -of_objects [get_pins $head]]] [get_pins $head] \
      [expr {$head_x / double($dbu) - $feed_offset * ($stage + 1)}] [expr {$head_y / double($dbu)}] \
      ${prefix}_$stage ${prefix}ed_$stage
    set head ${prefix}_$stage/A
  }
}

# The tree stage's first delay buffer gives the stage delay. Where the tree
# stage needed none, a BUFx4f driving one clock buffer input is about 20 ps
# at SS (the partition's ready-capture leaves, run P8).
if {[[ord::get_db_block] findInst clk_delay_0] ne "NULL"} {
  set stage_delay [expr {[clock_pin_arrival [sta::find_pin clk_delay_0/Y] ss]
                         - [clock_pin_arrival [sta::find_pin clk_delay_0/A] ss]}]
} else {
  set stage_delay 20.0
}

# Every parasitics update during the repair reroutes the changed nets.
# global_route -start_incremental without flags sets 50 congestion
# iterations and forbids congestion, so with overflow left each update
# rerouted until it gave up: trials T12a and T12b spent more than 14
# minutes in the update after one clock delay buffer, and T11f's repair did
# not end in 80. The updates keep the congestion and run no congestion
# iterations; the incremental route's end runs them.
global_route -start_incremental -allow_congestion -resistance_aware -congestion_iterations 0
# insert_buffer legalises each delay stage with the detailed placer, which
# faults unless it has been set up in this session.
detailed_placement

# Delay stages in front of the early side of a split, where gap is the
# side's arrival less the other's in ps
proc level_split {label split pattern gap prefix} {
  global stage_delay
  set stages [expr {int(abs($gap) / $stage_delay + 0.5)}]
  set heads [split_heads $split $pattern]
  set early_head [dict get $heads [expr {$gap > 0 ? "other" : "side"}]]
  puts [format "%s %+.1f ps after global route, %d stages of %.1f ps at %s" \
    $label $gap $stages $stage_delay $early_head]
  insert_route_delays $early_head $stages $prefix
}

set south_registers [tree_registers clk_south_root]
level_split "South tree against the column" clk_register_split {^clk_south_(feed_[0-9]+|root)$} \
  [south_gap] clk_south_route_delay
estimate_parasitics -global_routing
level_split "Partitions against the top" clk_split {^clk_partition_root$} \
  [expr {-[clock_gap]}] clk_route_delay

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each step's start time goes to the log: the repair of trial T11f ran for
# more than 80 minutes without a line to say in which step.
proc step_note {step} {
  puts "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $step"
  flush stdout
}

# One round: electrical, setup and hold repair on the incremental route,
# then the route's end, which runs the congestion iterations.
proc repair_round {round} {
  global setup_margin hold_margin route_iterations
  step_note "round $round: repair_design"
  free_test_inputs
  repair_design
  hold_test_inputs
  step_note "round $round: repair_timing -setup"
  # Gate cloning and load splitting are left out, as in the partition: the
  # repair after global route took run T6 from -44.5 to -111.3 ps with them.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap,sizeup,swap,buffer
  step_note "round $round: repair_timing -hold"
  free_test_inputs
  # The buffer cap ends hold repair with an error. The stage goes on with
  # the buffers inserted so far, and the misses left stand in the reports.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at the buffer cap: $message"
  }
  repair_input_hold $hold_margin
  hold_test_inputs
  step_note "round $round: detailed_placement and incremental global route"
  detailed_placement
  global_connect
  global_route -end_incremental -allow_congestion -resistance_aware -congestion_iterations $route_iterations \
    -congestion_report_file $::env(BUILD_DIR)/reports/10_congestion_repair_$round.rpt
  report_overflow $::env(BUILD_DIR)/reports/10_congestion_repair_$round.rpt
}

repair_round 1

# The route's end clears the overflow left by the first route by taking
# nets around it, and those nets are then slower than the repair saw:
# in trial T12d the round took SS setup to -29.4 ps and the route's end
# left -248.8 ps on egr0_dsc[89] and 898 ps of slew on a crossing. A second
# round repairs on the cleared route: in trial T12e it took setup to
# -23.7 ps, while that slew and 35 more over the limit stayed.
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/10_global_route_timing_round_1.rpt
global_route -start_incremental -allow_congestion -resistance_aware -congestion_iterations 0
repair_round 2
step_note "repair done"

save_stage 10_global_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing $::env(BUILD_DIR)/reports/10_global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(BUILD_DIR)/reports/10_global_route_timing.rpt
report_partition_skew $::env(BUILD_DIR)/reports/10_global_route_skew.txt
report_design_area
