# ============================================================================
# 9_cts.tcl : clock tree, balanced to the partitions
# ============================================================================
source flow/srp_top/views.tcl
source flow/srp_top/settings.tcl
source flow/common/clock_feed.tcl
source flow/srp_top/clock_sides.tcl
source flow/srp_top/paths.tcl
open_top_stage 8_detail_place.odb
unset_partition_latency
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros and clock gates on one tree and balances it
# coarsely against the registers. The tag banks would be clocked well ahead
# of the registers that feed them, and the partitions by a tree that knows
# nothing of their own. Both are taken off here and fed after the tree is
# built.
set clock_net [[$block findBTerm clk] getNet]
set registers [clock_net_registers $clock_net $register_pattern]
set banks [detach_macro_clocks "ref_name == $bank_master" $bank_clock_pin $clock_net]

set partition_pins {}
foreach cell [get_cells -filter "ref_name == srp_port"] {
  set clock_pin [[$block findInst [get_full_name $cell]] findITerm clk]
  lappend partition_pins $clock_pin
  $clock_pin disconnect
}

# ----------------------------------------------------------------------------
# South channel registers off the column's tree
# ----------------------------------------------------------------------------
# The egress slices lie in the south channel's east half, up to 250 um from
# the column. On one tree with the column they drew its root to x = 404 um,
# and the top's registers came 150 ps apart (trial T9h). The registers that
# the repeater stage placed by the egress pins get a tree of their own under
# a root buffer at their centre, fed from the clk pin by repeaters once both
# trees are built. They are found by name, because detailed placement moves
# some of them up to 67 um out of the channel.
# A lockup latch goes with the segment that it ends. The segments of the
# eastern chains end in the slices, and their latches on the column's tree
# drew its leaves across the south channel (trial T11e: column registers
# 443 to 569 ps at SS, against 309 to 398 ps).
proc launching_register {latch} {
  set input [$latch findITerm D]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $latch
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
  }
}

set south_net [odb::dbNet_create $block clk_south]
set south_registers [dict create]
set south_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set launcher $inst
  if {[string match scan_lockup_* [$inst getName]]} {
    set launcher [launching_register $inst]
  }
  if {[regexp $slice_pattern [$launcher getName]]} {
    lappend south_pins $iterm
    dict set south_registers [$inst getName] 1
  }
}
if {![llength $south_pins]} {
  error "no register of the south pins on [$clock_net getName]"
}
set south_x 0
set south_y 0
foreach iterm $south_pins {
  lassign [$iterm getAvgXY] found x y
  set south_x [expr {$south_x + $x}]
  set south_y [expr {$south_y + $y}]
  $iterm disconnect
  $iterm connect $south_net
}
set south_x [expr {round($south_x / [llength $south_pins])}]
set south_y [expr {round($south_y / [llength $south_pins])}]
set south_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_south_root]
$south_root setLocation $south_x $south_y
$south_root setPlacementStatus PLACED
[$south_root findITerm Y] connect $south_net
puts "South channel registers: [llength $south_pins], root at ([expr {$south_x / double($dbu)}], [expr {$south_y / double($dbu)}]) um"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The platform's clock wire model is 51 ohm/um. The tree is routed on M4 to
# M7 and mostly on M5, at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

# The top's registers lie in the column and in thin channels around the
# partitions. Kept out of the partitions, the builder puts every branch in
# the column and reaches the channels by long repeated wires, 150 ps late.
# Its branches are placed freely here and legalised into the channels, and
# small clusters keep the leaves short.
# tck gets a tree of its own. Left to electrical repair, it reached 26 of
# the TAP's registers with 77.8 ps of slew at TT, over the 60 ps that a
# clock pin may have (run T20b).
set tck_net [[$block findBTerm tck] getNet]
clock_tree_synthesis \
  -clk_nets "[$clock_net getName] clk_south [$tck_net getName]" \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_sinks \
  -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels \
  -no_obstruction_aware \
  -repair_clock_nets

# Each bank gets a buffer of its own beside its clock pin, fed from two
# levels above its nearest register's leaf. Hung on the leaf itself, the
# bank's pin and wire slowed the leaf to 250 ps of slew. The nearest
# registers lie up to 110 um south of the upper banks, so one level above
# the leaf the banks' wires would load a branch shared with ten leaves.
feed_macro_clocks $banks $bank_clock_pin $registers $bank_clock_buffer 2

# ----------------------------------------------------------------------------
# Partition feed
# ----------------------------------------------------------------------------
# A root buffer beside the clk pin drives one buffer midway between each
# pair of partitions, and that drives a buffer above each partition's clk
# pin. Both pairs then see the same wire.
set clock_port [$block findBTerm clk]
set register_root [lindex [$clock_net getITerms] 0]
set register_head "[[$register_root getInst] getName]/[[$register_root getMTerm] getName]"
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {[$port_box xMin] / double($dbu)}]
set root_y [expr {[$port_box yMin] / double($dbu) - $feed_offset}]

foreach clock_pin $partition_pins {
  $clock_pin connect $clock_net
}
set partition_loads [get_pins -of_objects [get_cells -filter "ref_name == srp_port"] -filter "name == clk"]
insert_clock_buffer $clock_root_buffer clk $partition_loads $root_x $root_y \
  clk_partition_root clk_partition_trunk

foreach {side west east} {west u_port0 u_port1 east u_port2 u_port3} {
  set pins [list [$block findInst $west] [$block findInst $east]]
  set pins [lmap inst $pins {$inst findITerm clk}]
  lassign [[lindex $pins 0] getAvgXY] found west_x y
  lassign [[lindex $pins 1] getAvgXY] found east_x y
  insert_clock_buffer $clock_root_buffer clk_partition_trunk [get_pins "$west/clk $east/clk"] \
    [expr {($west_x + $east_x) / 2.0 / $dbu}] [expr {$y / double($dbu) + 2 * $feed_offset}] \
    clk_partition_$side clk_partition_${side}_pair
  foreach clock_pin $pins {
    set name [[$clock_pin getInst] getName]
    lassign [$clock_pin getAvgXY] found x y
    insert_clock_buffer $clock_root_buffer clk_partition_${side}_pair [get_pins $name/clk] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $feed_offset}] clk_feed_$name clk_$name
  }
}

# ----------------------------------------------------------------------------
# South channel feed
# ----------------------------------------------------------------------------
# Repeaters at most south_feed_span apart run from the south root along the
# south channel to the nearest gap between partitions, up it, and along the
# north channel to the clk pin. Run along the south channel and up
# the column, the feed shared u_port2's west rows with the crossing buses'
# M6 trunks, and global route took it round them: the slices came 100 ps
# after the column's registers (trial T16).
set south_head clk_south_root/A
[$south_root findITerm A] connect $clock_net
set south_x [expr {$south_x / double($dbu)}]
set south_y [expr {$south_y / double($dbu)}]
set boxes [lsort -real -index 0 [lmap inst [get_cells -filter "ref_name == srp_port"] {
  set box [[$block findInst [get_full_name $inst]] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
set feed_x ""
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
  set gap [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
  if {$feed_x eq "" || abs($gap - $south_x) < abs($feed_x - $south_x)} {
    set feed_x $gap
  }
}
set corners [list [list $south_x $south_y] [list $feed_x $south_y] \
  [list $feed_x $root_y] [list $root_x $root_y]]
set feed_length [path_length $corners]
set feed_stages [expr {int(ceil($feed_length / $south_feed_span)) - 1}]
for {set stage 1} {$stage <= $feed_stages} {incr stage} {
  lassign [path_point $corners [expr {$feed_length * $stage / ($feed_stages + 1)}]] x y
  insert_clock_buffer $clock_root_buffer [$clock_net getName] [get_pins $south_head] $x $y \
    clk_south_feed_$stage clk_south_feed_${stage}_net
  set south_head clk_south_feed_$stage/A
}
puts [format "South feed: %.1f um through the channel at x = %.1f um, %d repeaters" $feed_length $feed_x $feed_stages]

# One buffer drives both register trees, and one at the clk pin drives the
# registers and the partitions, so that a delay stage added to one side
# leaves the port's load and the other side's arrival alone.
insert_clock_buffer $clock_root_buffer clk [get_pins "$register_head $south_head"] \
  $root_x [expr {$root_y - 2 * $feed_offset}] clk_registers clk_register_split
insert_clock_buffer $clock_root_buffer clk [get_pins "clk_partition_root/A clk_registers/A"] \
  $root_x [expr {$root_y - $feed_offset}] clk_root clk_split

# ----------------------------------------------------------------------------
# Leaves off the median
# ----------------------------------------------------------------------------
# The column tree's branches lie in its south half with most registers. The
# few registers further north (partition resets, lockup latches) hang on
# leaves fed over wires of up to 140 um, and came 45 to 95 ps after the
# median register at SS. Such a leaf is fed again from its tree's first
# level. Delay stages then go in front of every leaf more than leaf_limit
# off its tree's median, early or late, until its registers are back at the
# median.
proc leaf_arrival {pins} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    lappend times [clock_pin_arrival $pin ss]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each delay stage of a leaf stands on a rail pair of its own. Placed 2 um
# apart in one row, the stages of a column leaf shared one pair of 0.018 um
# M1 and M2 rails, and the top's largest VDD drop (2.39% against its 2.1%
# share in run T24) lay at the sixth of them.
proc trim_leaves {arrivals first_level prefix {port_registers {}}} {
  global leaf_limit port_leaf_limit balance_limit clock_delay_buffer feed_offset
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rail_pitch [expr {2.0 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / $dbu}]
  set times {}
  set leaves [dict create]
  set leaf_pins [dict create]
  set port_leaves [dict create]
  dict for {pin time} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    lappend times $time
    dict lappend leaves [$iterm getNet] $time
    dict lappend leaf_pins [$iterm getNet] $pin
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      dict set port_leaves [$iterm getNet] 1
    }
  }
  set times [lsort -real $times]
  set median [lindex $times [expr {[llength $times] / 2}]]
  puts [format "%s tree at SS: %d registers, %.1f to %.1f ps, median %.1f ps" $prefix \
    [llength $times] [lindex $times 0] [lindex $times end] $median]

  set trimmed 0
  dict for {leaf_net leaf_times} $leaves {
    set limit [expr {[dict exists $port_leaves $leaf_net] ? $port_leaf_limit : $leaf_limit}]
    set late [expr {[tcl::mathfunc::max {*}$leaf_times] >= $median + $limit}]
    set early [expr {[tcl::mathfunc::min {*}$leaf_times] <= $median - $limit}]
    if {!$late && !$early} {
      continue
    }
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set leaf_input [$leaf_buffer findITerm A]
    lassign [$leaf_input getAvgXY] found x y
    if {$late && [$leaf_input getNet] ne $first_level} {
      $leaf_input disconnect
      $leaf_input connect $first_level
    }
    set head [$leaf_buffer getName]/A
    set pins [dict get $leaf_pins $leaf_net]
    for {set stage 0} {$stage < $balance_limit} {incr stage} {
      estimate_parasitics -placement
      set gap [expr {$median - [leaf_arrival $pins]}]
      if {$gap <= 0 || ($stage > 0 && $gap < $stage_delay / 2.0)} {
        break
      }
      set name ${prefix}_leaf_delay_${trimmed}_$stage
      insert_clock_buffer $clock_delay_buffer [get_name [get_nets -of_objects [get_pins $head]]] [get_pins $head] \
        [expr {$x / double($dbu) - $feed_offset}] [expr {$y / double($dbu) + $rail_pitch * ($stage + 1)}] $name ${name}_net
      set head $name/A
      estimate_parasitics -placement
      set stage_delay [expr {$gap - ($median - [leaf_arrival $pins])}]
    }
    puts [format "Leaf %s (%s) with %d delay stages, %+.1f ps from the median" [$leaf_buffer getName] \
      [expr {$late ? "late, fed from the first level" : "early"}] $stage [expr {[leaf_arrival $pins] - $median}]]
    incr trimmed
  }
}

# Sign-off holds every register on a port path within 5% of the period of
# their mean arrival. A column leaf that holds such a register is trimmed at
# port_leaf_limit. At leaf_limit, u_reset.port_rst_n[3], whose output
# reaches ing3_ready through u_port3, came 56.1 ps before the mean (run T22).
# The partition's view has no arc from rst_n to the readies that it gates,
# so the registers that drive the partitions' rst_n pins are added by name
# of pin. Missing from the set, u_reset.port_rst_n[3] was trimmed at
# leaf_limit and came 83.4 ps before the mean in run T24.
set partition_resets [get_pins -of_objects [get_cells -filter "ref_name == srp_port"] -filter "name == rst_n"]
set port_registers [dict create]
foreach cell [concat \
    [get_fanin -to [get_ports {ing* tid_* egr*} -filter "direction == output"] -flat -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {ing* tid_* egr*} -filter "direction == input"] -flat -endpoints_only -only_cells] \
    [get_fanin -to $partition_resets -flat -startpoints_only -only_cells]] {
  dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $port_registers]} {
  error "no register found on the interface ports' paths"
}
puts "Cells at the ends of interface port paths: [dict size $port_registers]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [side_arrivals] south_arrivals column_arrivals
set south_tree_root [lindex [$south_net getITerms] 0]
trim_leaves $column_arrivals [[[$register_root getInst] getFirstOutput] getNet] clk_column $port_registers
trim_leaves $south_arrivals [[[$south_tree_root getInst] getFirstOutput] getNet] clk_south

# ----------------------------------------------------------------------------
# Balance at SS
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The south channel's registers are brought level with the column first,
# then both with the partitions.
set heads [dict create south $south_head column $register_head]
balance_clock_sides $heads $root_x [expr {$root_y - 3 * $feed_offset}] clk_south_delay -placement south_gap
set heads [dict create registers clk_registers/A partitions clk_partition_root/A]
balance_clock_sides $heads $root_x [expr {$root_y - 2 * $feed_offset}] clk_delay -placement clock_gap

detailed_placement
estimate_parasitics -placement
report_partition_skew $::env(BUILD_DIR)/reports/9_cts_skew_before_repair.txt

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
estimate_parasitics -placement
report_corner_timing $::env(BUILD_DIR)/reports/9_cts_timing_before_repair.rpt

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------
# Hold is repaired with scan_en and test_mode free, so that shift paths
# between scan flip-flops get their hold buffers too. Setup repair keeps
# every buffer, as in the repeater and global route stages. In run T20b,
# where this stage alone could remove buffers, top pins drove the first
# span of 19 ingress crossings themselves, at up to 413.5 ps of slew.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
free_test_inputs
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
hold_test_inputs
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 9_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_timing $::env(BUILD_DIR)/reports/9_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(BUILD_DIR)/reports/9_cts_timing.rpt
report_partition_skew $::env(BUILD_DIR)/reports/9_cts_skew.txt
report_design_area
