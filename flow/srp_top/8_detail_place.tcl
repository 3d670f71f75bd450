# ============================================================================
# 8_detail_place.tcl : legal placement and placed timing
# ============================================================================
source flow/srp_top/views.tcl
open_top_stage 7_repeaters.odb

# ----------------------------------------------------------------------------
# Room for pin access under u_port2's ingress pins
# ----------------------------------------------------------------------------
# Every run from T20b to T24 left its last detailed route violations (end of
# line keep-outs and shorts on M2 to M4) over egr0's slice, where the slice's
# cells stand abutted under u_port2's ingress pins and the buses from the
# west peel off into them. Those cells are legalised with a site of padding
# on each side, though run T25 still left 2,097 violations there after six
# passes (T24: 1,710). Narrowing M2 and M4 there in global route instead
# sent ing2's bus over u_port2 on M6, overflowed it and took 442 ps from
# ing3_data's span across it (trial T25b).
set slice_pad_margin 4.0
set slice_pad_sites  1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set egr0_x {}
foreach bterm [$block getBTerms] {
  if {[string match egr0_* [$bterm getName]]} {
    lappend egr0_x [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}]
  }
}
set slice_west [expr {[tcl::mathfunc::min {*}$egr0_x] - $slice_pad_margin}]
set slice_east [expr {[tcl::mathfunc::max {*}$egr0_x] + $slice_pad_margin}]
set slice_north [expr {[[[$block findInst u_port2] getBBox] yMin] / double($dbu)}]
set padded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x > $slice_west && $x < $slice_east && $y < $slice_north} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -left $slice_pad_sites -right $slice_pad_sites
puts "Cells padded over egr0's slice: [llength $padded]"

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place.odb

# ----------------------------------------------------------------------------
# Placed timing at SS and FF
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_timing $::env(BUILD_DIR)/reports/8_detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $::env(BUILD_DIR)/reports/8_detail_place_timing.rpt
report_design_area
save_image -width 1600 $::env(BUILD_DIR)/reports/8_detail_place.png

# ----------------------------------------------------------------------------
# Partition budgets at SS
# ----------------------------------------------------------------------------
# For each partition pin, the worst of the four copies: an input's arrival at
# the pin, and an output's delay as the partition's SDC must state it, that is
# the period less setup uncertainty less the time the top leaves it.
set period [get_property [get_clocks clk] period]
set budgets {}
foreach inst [get_cells -filter "ref_name == srp_port"] {
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    set stem [regsub {\[\d+\]$} $name ""]
    if {$stem in {clk VDD VSS}} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set ends [find_timing_paths -to $pin -scenes ss -path_delay max]
    } else {
      set ends [find_timing_paths -through $pin -scenes ss -path_delay max]
    }
    if {![llength $ends]} continue
    set path_end [lindex $ends 0]
    set points [get_property $path_end points]
    set last [get_property [lindex $points end] arrival]
    if {$direction eq "input"} {
      set value $last
    } else {
      foreach point $points {
        if {[get_property $point pin] eq $pin} {
          set at_pin [get_property $point arrival]
        }
      }
      set required [expr {[get_property $path_end slack] + $last}]
      set value [expr {$period - 30.0 - $required + $last - $at_pin}]
    }
    set key [list $stem $direction]
    if {![dict exists $budgets $key] || [lindex [dict get $budgets $key] 0] < $value} {
      dict set budgets $key [list $value [get_full_name $inst]]
    }
  }
}

set budget_file [open $::env(BUILD_DIR)/reports/8_partition_budgets.txt w]
puts $budget_file [format "%-16s %-6s %9s  %s" "Pin" "Dir" "Delay ps" "Worst copy"]
foreach key [lsort [dict keys $budgets]] {
  lassign $key stem direction
  lassign [dict get $budgets $key] value copy
  puts $budget_file [format "%-16s %-6s %9.1f  %s" $stem $direction $value $copy]
}
close $budget_file
