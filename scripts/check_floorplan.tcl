# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Run in openroad from the project root with DESIGN_NAME, BUILD_DIR and
# CHECK_DATABASE set. Every failed check is listed, then the run errors out.

set design $::env(DESIGN_NAME)
source flow/$design/settings.tcl
read_db $::env(BUILD_DIR)/$::env(CHECK_DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

# A failure may name the key of its row in signoff/pending
proc fail {text {key ""}} {
  lappend ::failures [list $text $key]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Only the pins are judged at srp_top, where the partitions stand as macros.
#
# Utilization is judged against the final target less the growth still to
# come: before the clock tree, up to (cell_growth - 1) of the cell area, and
# half of that after it, for hold and timing repair. Half a point either way
# covers the die's rounding to its 0.432 um by 0.54 um grid. cell_growth
# itself must lie within the 0 to 25% that scan netlists grew to routing.
set targets {
  srp_port {
    utilization         0.54
    utilization_band    0.005
    growth_range        {1.0 1.25}
    top_layer           M5
    scan_chains         4
    chain_spread        0.03
    slvt_share          0.25
    south {ingress {ing_*} top {port_id* cfg_enable lkp_* clr_* evt_* bist_*} egress {egr_*}}
    north {clk rst_n scan_en test_mode scan_in* scan_out*}
    west_edge           {u_hdr_a MY u_state MY}
    east_edge           {u_hdr_b R0}
  }
  srp_top {
    south {
      ingress0 {ing0_*} ingress1 {ing1_*} ingress2 {ing2_*} ingress3 {ing3_*}
      install {tid_*}
      egress0 {egr0_*} egress1 {egr1_*} egress2 {egr2_*} egress3 {egr3_*}
    }
    centre              install
    north               {clk rst_n tck tms tdi tdo trst_n test_mode scan_*}
  }
}
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
if {[dict exists $target utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set measured [expr {($cell_area + $macro_area) / $core_area}]
  set target_utilization [dict get $target utilization]
  set band [dict get $target utilization_band]
  lassign [dict get $target growth_range] growth_low growth_high

  # Before the clock tree, the clock port drives the registers with no buffer
  set tree_built 0
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 1
    }
  }
  set allowance [expr {($cell_growth - 1.0) * $cell_area / $core_area}]
  if {$tree_built} {
    set allowance [expr {$allowance / 2.0}]
  }
  set lowest [expr {$target_utilization - $allowance - $band}]
  set highest [expr {$target_utilization + $band}]

  if {$utilization != $target_utilization} {
    fail "setting utilization $utilization differs from the target $target_utilization"
  }
  if {$cell_growth < $growth_low || $cell_growth > $growth_high} {
    fail "setting cell_growth $cell_growth lies outside $growth_low to $growth_high"
  }
  if {$measured < $lowest || $measured > $highest} {
    fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%%" \
      [expr {100 * $measured}] [expr {100 * $lowest}] [expr {100 * $highest}]] ${design}_utilization
  }
  lappend notes [format "utilization %.1f%%, accepted %.1f%% to %.1f%%" \
    [expr {100 * $measured}] [expr {100 * $lowest}] [expr {100 * $highest}]]

  if {$slvt > [dict get $target slvt_share] * $cells} {
    fail [format "SLVT cells are %.1f%% of %d, above %.0f%%" [expr {100.0 * $slvt / $cells}] $cells \
      [expr {100 * [dict get $target slvt_share]}]]
  }
  lappend notes [format "SLVT %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]
}

# ----------------------------------------------------------------------------
# Macros: edge, orientation, pin side and halo
# ----------------------------------------------------------------------------
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro matching $name, found [llength $found]"
    return ""
  }
  return [lindex $found 0]
}

# East or west: the side of the macro that holds the mean of its signal pins
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

if {[dict exists $target west_edge]} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {edge facing} {west_edge east east_edge west} {
    foreach {name orientation} [dict get $target $edge] {
      set inst [find_macro $name]
      if {$inst eq ""} {
        continue
      }
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orientation} {
        fail "macro $name is in [$inst getOrient], not $orientation"
      }
      if {$edge eq "west_edge" && [$box xMin] != [$core xMin]} {
        fail [format "macro %s stands %.3f um off the core's west edge" $name [um [expr {[$box xMin] - [$core xMin]}]]]
      }
      if {$edge eq "east_edge" && [$core xMax] - [$box xMax] >= $site_width} {
        fail [format "macro %s stands %.3f um off the core's east edge" $name [um [expr {[$core xMax] - [$box xMax]}]]]
      }
      if {[pin_side $inst] ne $facing} {
        fail "macro $name has its pins facing [pin_side $inst], not $facing"
      }
    }
  }

  set halo [expr {round($macro_halo * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  proc inside_keepout {box} {
    foreach keepout $::keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return $name
      }
    }
    return ""
  }
  # Cells are judged once legalized. Before that only the rows are, since the
  # global placer may leave a cell across the edge of a blocked area.
  set row_origin_x [$core xMin]
  set row_origin_y [$core yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set legal 1
  foreach inst [$block getInsts] {
    set location [$inst getLocation]
    if {![[$inst getMaster] isBlock] && (([lindex $location 0] - $row_origin_x) % $site_width
        || ([lindex $location 1] - $row_origin_y) % $row_height)} {
      set legal 0
      break
    }
  }
  set intruders 0
  if {$legal} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set macro [inside_keepout [$inst getBBox]]
        if {$macro ne ""} {
          incr intruders
          if {$intruders <= 5} {
            fail "cell [$inst getName] lies inside the halo of $macro"
          }
        }
      }
    }
  } else {
    lappend notes "cells not legalized yet, so halos are judged on the rows"
  }
  foreach row [$block getRows] {
    set macro [inside_keepout [$row getBBox]]
    if {$macro ne ""} {
      fail "row [$row getName] enters the halo of $macro"
      break
    }
  }
  if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie inside macro halos"
  }
}

# ----------------------------------------------------------------------------
# Pins: sides, south-edge order and layers
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set pin_x {}
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[dict exists $target top_layer]
      && [$layer getRoutingLevel] > [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]} {
    fail "port $name is on [$layer getName], above [dict get $target top_layer]"
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
    set edge_y [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set edge_y [$box yMax]
  } else {
    set side other
    set edge_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set placed $name [list $side [$layer getName] [dict get $pin_x $name] $edge_y]

  set wanted ""
  foreach pattern [dict get $target north] {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  foreach {group patterns} [dict get $target south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted south
      }
    }
  }
  if {$wanted eq ""} {
    fail "port $name belongs to no edge of the plan"
  } elseif {$side ne $wanted} {
    fail "port $name is on the $side edge, not the $wanted edge"
  }
}

# Groups west to east as the plan orders them, then bit by bit as the settings
set previous_group ""
set previous_east -1
foreach {group patterns} [dict get $target south] {
  set xs {}
  dict for {name x} $pin_x {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend xs $x
      }
    }
  }
  if {![llength $xs]} {
    fail "no $group pins on the south edge"
    continue
  }
  set west [tcl::mathfunc::min {*}$xs]
  if {$west <= $previous_east} {
    fail "$group pins start west of the last $previous_group pin"
  }
  set previous_group $group
  set previous_east [tcl::mathfunc::max {*}$xs]
  if {[dict exists $target centre] && $group eq [dict get $target centre]} {
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$west > $centre_x || $previous_east < $centre_x} {
      fail [format "%s pins span %.3f to %.3f um, not the centre at %.3f um" $group \
        [um $west] [um $previous_east] [um $centre_x]]
    }
  }
}

if {[info exists south_pins]} {
  set ordered {}
  foreach name $south_pins {
    set bits {}
    dict for {pin x} $pin_x {
      if {$pin eq $name || [regexp "^$name\\\[(\[0-9\]+)\\\]\$" $pin -> index]} {
        lappend bits [list $pin [expr {$pin eq $name ? -1 : $index}]]
      }
    }
    foreach bit [lsort -integer -index 1 $bits] {
      lappend ordered [lindex $bit 0]
    }
  }
  set last_x -1
  set last_name ""
  foreach name $ordered {
    set x [dict get $pin_x $name]
    if {$x <= $last_x} {
      fail "south pin $name lies west of $last_name, against the pin order"
      break
    }
    set last_x $x
    set last_name $name
  }
}

# ----------------------------------------------------------------------------
# Pins against the pin file
# ----------------------------------------------------------------------------
# Edge, layer and position within one manufacturing grid step, and each
# pin's number along its edge counted from the west.
if {[info exists pin_file]} {
  set listed {}
  set channel [open $pin_file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(#|$)} $line]} {
      lassign [regexp -all -inline {\S+} $line] name edge order layer x y
      dict set listed $name [list $edge $order $layer $x $y]
    }
  }
  close $channel

  set differences {}
  dict for {name row} $placed {
    if {![dict exists $listed $name]} {
      lappend differences "port $name is missing from $pin_file"
    }
  }
  set grid [$tech getManufacturingGrid]
  dict for {name row} $listed {
    lassign $row edge order layer x y
    if {![dict exists $placed $name]} {
      lappend differences "pin file names $name, which is not a placed port of $design"
      continue
    }
    lassign [dict get $placed $name] placed_side placed_layer placed_x placed_y
    if {$placed_side ne $edge} {
      lappend differences "port $name is on the $placed_side edge, the pin file says $edge"
    }
    if {$placed_layer ne $layer} {
      lappend differences "port $name is on $placed_layer, the pin file says $layer"
    }
    if {abs($placed_x - round($x * $dbu)) > $grid || abs($placed_y - round($y * $dbu)) > $grid} {
      lappend differences [format "port %s is at (%.3f, %.3f), the pin file says (%.3f, %.3f)" \
        $name [um $placed_x] [um $placed_y] $x $y]
    }
  }

  foreach edge {south north} {
    set along {}
    dict for {name row} $placed {
      if {[lindex $row 0] eq $edge} {
        lappend along [list $name [lindex $row 2]]
      }
    }
    set number 0
    foreach pin [lsort -integer -index 1 $along] {
      set name [lindex $pin 0]
      incr number
      if {[dict exists $listed $name] && [lindex [dict get $listed $name] 1] != $number} {
        lappend differences "port $name is number $number along the $edge edge,\
          the pin file says [lindex [dict get $listed $name] 1]"
      }
    }
  }

  foreach text [lrange $differences 0 9] {
    fail $text
  }
  if {[llength $differences] > 10} {
    fail "[expr {[llength $differences] - 10}] more differences from $pin_file"
  }
  lappend notes "[dict size $placed] ports against [dict size $listed] rows of $pin_file"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {[dict exists $target top_layer]} {
  set top_layer [$tech findLayer [dict get $target top_layer]]
  if {$::env(MAX_ROUTING_LAYER) ne [dict get $target top_layer]} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not [dict get $target top_layer]"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
          fail "supply net [$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
          fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
          break
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in through SI and QN to scan_out, passing
# through the buffers and inverters that repair puts on the way.
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {[dict exists $target scan_chains]} {
  set flops {}
  set open_inputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
      }
    }
  }
  if {$open_inputs == [llength $flops]} {
    lappend notes "scan chains not stitched yet ([llength $flops] scan flip-flops)"
  } else {
    if {$open_inputs} {
      fail "$open_inputs scan flip-flops have an open SI"
    }
    set lengths {}
    set visited 0
    for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $chain has no connected scan_in port"
        continue
      }
      set net [$scan_in getNet]
      set length 0
      set last ""
      while 1 {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
          fail "chain $chain has [llength $next] successors at net [$net getName] after $length flip-flops"
          set length -1
          break
        }
        if {[string match scan_out* [$next getName]]} {
          if {[$next getName] ne "scan_out\[$chain\]"} {
            fail "chain $chain ends at [$next getName]"
          }
          break
        }
        incr length
        if {$length > [llength $flops]} {
          fail "chain $chain loops"
          set length -1
          break
        }
        set last $next
        set net [[$next findITerm QN] getNet]
      }
      if {$length < 0} {
        continue
      }
      if {$sync_first_stage ne "" && $last ne "" && [string match $sync_first_stage [$last getName]]} {
        fail "chain $chain ends on the synchroniser stage [$last getName]"
      }
      lappend lengths $length
      incr visited $length
    }
    if {[llength $lengths] == [dict get $target scan_chains]} {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      if {$shortest < (1.0 - [dict get $target chain_spread]) * $longest} {
        fail "chain lengths $lengths differ by more than [expr {100 * [dict get $target chain_spread]}]% of the longest"
      }
      if {$visited != [llength $flops]} {
        fail "the chains hold $visited of [llength $flops] scan flip-flops"
      }
      lappend notes "scan chains $lengths"
    }
  }
  if {$scan_chains != [dict get $target scan_chains]} {
    fail "setting scan_chains $scan_chains differs from the target [dict get $target scan_chains]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A miss whose key has a row in signoff/pending is reported as open, as
# signoff treats its own listed misses, so that work can land with it. A
# row whose check no longer fails is itself a failure, since it is stale.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending_keys {}
set stream [open $pending_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending_keys $key
  }
}
close $stream

set failed_keys {}
set open_misses {}
set hard_failures {}
foreach failure $failures {
  lassign $failure text key
  lappend failed_keys $key
  if {$key ne "" && $key in $pending_keys} {
    lappend open_misses "$text (listed in $pending_file as $key)"
  } else {
    lappend hard_failures $text
  }
}
foreach key [list ${design}_utilization] {
  if {$key in $pending_keys && $key ni $failed_keys} {
    lappend hard_failures "$pending_file lists $key, but the check finds no miss"
  }
}

foreach note $notes {
  puts "NOTE $note"
}
foreach miss $open_misses {
  puts "OPEN $miss"
}
foreach failure $hard_failures {
  puts "FAIL $failure"
}
if {[llength $hard_failures]} {
  error "check_floorplan: [llength $hard_failures] check(s) failed on $::env(CHECK_DATABASE)"
}
puts "PASS check_floorplan on $::env(CHECK_DATABASE), [llength $open_misses] listed miss(es) open"
