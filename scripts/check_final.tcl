# ============================================================================
# check_final.tcl : final database against floorplan and scan targets
# ============================================================================
# Run in openroad from the project root with DESIGN_NAME and FINAL_DATABASE
# set, and PORT_DATABASE as well for srp_top. With CHECK_SELFTEST set to a
# folder, damaged copies of the database are written there and each must
# fail for its own reason.

set design $::env(DESIGN_NAME)
source flow/$design/settings.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The final utilization may differ from the floorplan's 54% by the rounding
# of the die to its grid (half a point) and by the clock tree, hold and
# repair cells differing from the cell_growth that sized the core. Cells are
# about 40% of the core, so a growth 2.5% of cell area away from the plan
# moves utilization by one point. The band is 1.5 points either way.
# Chains are stitched in serpentine columns, which a greedy nearest-neighbour
# tour beats where a stripe's flip-flops are sparse (up to 2.03 times on the
# trial top route). A chain in no placement order comes out ten or more times
# longer than that tour, so 2.5 separates the two.
set targets {
  srp_port {
    utilization       0.54
    utilization_band  0.015
    slvt_share        0.25
    south             {ingress {ing_*} top {port_id* cfg_enable lkp_* clr_* evt_* bist_*} egress {egr_*}}
    north             {clk rst_n scan_en test_mode scan_in* scan_out*}
    scan_chains       4
    chain_spread      0.03
    scan_wire_share   0.05
    tour_factor       2.5
  }
  srp_top {
    slvt_share        0.25
    partition_master  srp_port
    channel_max_um    12.0
    south             {ing0 {ing0_*} ing1 {ing1_*} ing2 {ing2_*} ing3 {ing3_*} tid {tid_*}
                       egr0 {egr0_*} egr1 {egr1_*} egr2 {egr2_*} egr3 {egr3_*}}
    west_half         {ing0 ing1 ing2 ing3}
    centre            {tid}
    east_half         {egr0 egr1 egr2 egr3}
    north             {clk rst_n tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}
    scan_chains       16
    chains_per_port   4
    chain_spread      0.03
    scan_wire_share   0.05
    tour_factor       2.5
  }
}
if {![dict exists $targets $design]} {
  error "check_final: no targets for $design"
}
set target [dict get $targets $design]

# The first stage of every sync_cell is its register stage1
set sync_stage_pattern {*sync*.stage1*}

set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc note {text} {
  lappend ::notes $text
}

proc open_database {path} {
  if {![file exists $path]} {
    error "check_final: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "check_final: $path holds no block"
  }
  return $db
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# The next chain element after a net, passing through the buffers and
# inverters that repair puts on the way: a scan flip-flop's SI, a latch's D,
# a partition's scan input or a scan_out port. The nets and load pins on the
# way to each element found are kept in ::chain_loads for the scan wire.
proc chain_stops {net} {
  set stops {}
  set nets [list $net]
  set parent [dict create [$net getId] {}]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm]
        keep_path $parent $current $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend stops [list partition $iterm]
      } elseif {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend stops [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $parent [$next getId]]} {
            dict set parent [$next getId] [list $current $iterm]
            lappend nets $next
          }
        }
        continue
      } else {
        continue
      }
      keep_path $parent $current $iterm
    }
  }
  return $stops
}

proc keep_path {parent net load} {
  while 1 {
    set loads {}
    if {[dict exists $::chain_loads [$net getId]]} {
      set loads [lindex [dict get $::chain_loads [$net getId]] 1]
    }
    dict set ::chain_loads [$net getId] [list $net [concat $loads [list $load]]]
    set up [dict get $parent [$net getId]]
    if {![llength $up]} {
      return
    }
    lassign $up net load
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Walks a chain from a scan input net. Returns {stops error}, where stops
# lists {kind object} in chain order and ends at a scan_out port.
proc trace_chain {net limit} {
  set stops {}
  while 1 {
    if {$net eq "NULL"} {
      return [list $stops "an open output after [llength $stops] elements"]
    }
    set next [chain_stops $net]
    if {[llength $next] != 1} {
      return [list $stops "[llength $next] successors at net [$net getName] after [llength $stops] elements"]
    }
    set stop [lindex $next 0]
    lappend stops $stop
    lassign $stop kind object
    switch $kind {
      port {
        return [list $stops ""]
      }
      flop {
        set net [output_net $object QN]
      }
      latch {
        set net [output_net $object Q]
      }
      partition {
        set inst [$object getInst]
        regsub {^scan_in} [[$object getMTerm] getName] scan_out out_pin
        set net [output_net $inst $out_pin]
      }
    }
    if {[llength $stops] > $limit} {
      return [list $stops "a loop"]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Summed Manhattan length of the links in chain order, and of a greedy
# nearest-neighbour tour over the same flip-flops from the same first one
proc link_lengths {flops} {
  set points {}
  foreach inst $flops {
    lappend points [centre $inst]
  }
  set chain 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    incr chain [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set tour 0
  set rest [lrange $points 1 end]
  lassign [lindex $points 0] x y
  while {[llength $rest]} {
    set best -1
    set best_index 0
    set index 0
    foreach point $rest {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    incr tour $best
    lassign [lindex $rest $best_index] x y
    set rest [lreplace $rest $best_index $best_index]
  }
  return [list $chain $tour]
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Order by placement, and no synchroniser's first stage at the end
proc check_segment_order {label flops} {
  if {[llength $flops] < 2} {
    return 0.0
  }
  lassign [link_lengths $flops] chain tour
  set ratio [expr {$tour > 0 ? double($chain) / $tour : 0.0}]
  if {$ratio > [dict get $::target tour_factor]} {
    fail [format "%s is not ordered by placement: its links sum to %.0f um, %.2f times a nearest-neighbour tour" \
      $label [um $chain] $ratio]
  }
  if {[string match $::sync_stage_pattern [[lindex $flops end] getName]]} {
    fail "$label ends on the synchroniser stage [[lindex $flops end] getName]"
  }
  return $ratio
}

proc flops_of {stops} {
  set flops {}
  foreach stop $stops {
    if {[lindex $stop 0] eq "flop"} {
      lappend flops [lindex $stop 1]
    }
  }
  return $flops
}

# Partition segments scan_in[k] to scan_out[k]. Returns their lengths as a
# dict, the partition's scan flip-flops and the worst order ratio.
proc trace_partition {block} {
  set lengths {}
  set all [llength [scan_flops $block]]
  set worst 0.0
  for {set segment 0} {$segment < [dict get $::targets srp_port scan_chains]} {incr segment} {
    set scan_in [$block findBTerm "scan_in\[$segment\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "partition segment $segment has no connected scan_in"
      continue
    }
    lassign [trace_chain [$scan_in getNet] [expr {$all + 10}]] stops error
    if {$error ne ""} {
      fail "partition segment $segment: $error"
      continue
    }
    set kinds [lsort -unique [lmap stop [lrange $stops 0 end-1] {lindex $stop 0}]]
    if {$kinds ni {flop {}}} {
      fail "partition segment $segment passes through [join $kinds {, }]"
    }
    set end [[lindex $stops end 1] getName]
    if {$end ne "scan_out\[$segment\]"} {
      fail "partition segment $segment ends at $end"
    }
    set ratio [check_segment_order "partition segment $segment" [flops_of $stops]]
    set worst [expr {max($worst, $ratio)}]
    dict set lengths $segment [llength [flops_of $stops]]
  }
  return [list $lengths $all $worst]
}

# The port at the root of a clock net, through the tree's buffers,
# inverters and clock gates; empty where a partition or other cell drives it
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Routed wire
# ----------------------------------------------------------------------------
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  if {![info exists ::decoder]} {
    set ::decoder [odb::dbWireDecoder]
  }
  set decoder $::decoder
  $decoder begin $wire
  set total 0
  set last ""
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        incr total [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    }
  }
  return $total
}

proc position {term} {
  if {[string match *dbBTerm* $term]} {
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$term getAvgXY] 1 2]
}

# A net that serves only the chain counts whole. A flip-flop's output net
# also feeds the function, and only the Manhattan distance from its driver
# to the chain's load counts, which bounds the wire that the load adds.
proc check_scan_wire {block} {
  set signal 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr signal [wire_length $net]
    }
  }
  if {$signal == 0} {
    fail "no signal net has routed wire, so the scan wire cannot be measured"
    return
  }

  set scan 0
  set whole 0
  dict for {id entry} $::chain_loads {
    lassign $entry net loads
    set length [wire_length $net]
    incr whole $length
    set all [llength [lsearch -all [lmap term [$net getBTerms] {$term getIoType}] OUTPUT]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr all
      }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] >= $all} {
      incr scan $length
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set driver [lindex [$net getBTerms] 0]
    }
    lassign [position $driver] x0 y0
    foreach load $loads {
      lassign [position $load] x1 y1
      incr scan [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set share [expr {double($scan) / $signal}]
  if {$share >= [dict get $::target scan_wire_share]} {
    fail [format "scan wire is %.2f%% of routed signal wire, not under %.0f%%" \
      [expr {100 * $share}] [expr {100 * [dict get $::target scan_wire_share]}]]
  }
  note [format "scan wire %.0f um of %.0f um routed signal wire (%.2f%%), and %.0f um (%.2f%%) counting shared nets whole" \
    [um $scan] [um $signal] [expr {100 * $share}] [um $whole] [expr {100.0 * $whole / $signal}]]
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each case damages a copy of the database and must fail with its text, on
# a FAIL line that the undamaged database does not give.
proc run_check {name path} {
  set log [file join $::env(CHECK_SELFTEST) $name.log]
  set command [list env FINAL_DATABASE=$path CHECK_SELFTEST= [info nameofexecutable] -no_init -exit \
    -threads 1 [info script]]
  set status [catch {exec {*}$command > $log 2>@1}]
  set text [read [set channel [open $log]]][close $channel]
  return [list $status [lsearch -all -inline [split $text \n] FAIL*] $log]
}

proc run_case {name expected} {
  set path [file join $::env(CHECK_SELFTEST) $name.odb]
  odb::write_db $::case_db $path
  lassign [run_check $name $path] status lines log
  file delete $path
  set new [lmap line $lines {expr {$line in $::baseline || ![regexp -- $expected $line] ? [continue] : $line}}]
  if {$status && [llength $new]} {
    puts "SELFTEST $name: fails as expected ([lindex $new 0])"
  } else {
    puts "SELFTEST $name: no new failure matching '$expected' (see $log)"
    incr ::selftest_misses
  }
}

proc fresh_case {} {
  if {[info exists ::case_db]} {
    odb::dbDatabase_destroy $::case_db
  }
  set ::case_db [open_database $::env(FINAL_DATABASE)]
  return [[$::case_db getChip] getBlock]
}

proc first_chain_flops {block net count} {
  set flops {}
  while {[llength $flops] < $count} {
    set stops [chain_stops $net]
    if {[llength $stops] != 1 || [lindex $stops 0 0] ne "flop"} {
      break
    }
    set inst [lindex $stops 0 1]
    lappend flops $inst
    set net [output_net $inst QN]
  }
  return $flops
}

proc chain_start {block} {
  return [[$block findBTerm "scan_in\[0\]"] getNet]
}

proc restitch {flops first_net} {
  set previous $first_net
  foreach inst $flops {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

if {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST) ne ""} {
  file mkdir $::env(CHECK_SELFTEST)
  set selftest_misses 0
  set chain_loads {}
  lassign [run_check clean $::env(FINAL_DATABASE)] - baseline
  puts "SELFTEST clean: [llength $baseline] failures on the undamaged database"

  # SLVT share
  set block [fresh_case]
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
  if {[$case_db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    odb::read_lef $case_db [lindex [glob $platform/lef/asap7sc7p5t_*_SL_1x_*.lef] 0]
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL name]} {
      set slvt [$case_db findMaster $name]
      if {$slvt ne "NULL" && $swapped % 2 == 0} {
        $inst swapMaster $slvt
      }
      incr swapped
    }
  }
  run_case slvt {SLVT cells are}

  # Pin order: the westmost and eastmost south pins change places
  set block [fresh_case]
  set south {}
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin ne "" && [[lindex [$pin getBoxes] 0] yMin] == [[$block getDieArea] yMin]} {
      lappend south [list [[lindex [$pin getBoxes] 0] xMin] $bterm]
    }
  }
  set south [lsort -integer -index 0 $south]
  set moved {}
  foreach bterm [list [lindex $south 0 1] [lindex $south end 1]] {
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend moved [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach this $moved other [lreverse $moved] {
    lassign $this bterm
    lassign $other - layer x0 y0 x1 y1
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
  }
  run_case pin_order {west of|start west|half|centre}

  # Order: the start of chain 0 restitched from both ends inwards
  set block [fresh_case]
  set flops [first_chain_flops $block [chain_start $block] 401]
  set head [lrange $flops 0 end-1]
  set shuffled {}
  for {set low 0; set high [expr {[llength $head] - 1}]} {$low <= $high} {incr low; incr high -1} {
    lappend shuffled [lindex $head $low]
    if {$high != $low} {
      lappend shuffled [lindex $head $high]
    }
  }
  set last [restitch $shuffled [chain_start $block]]
  [[lindex $flops end] findITerm SI] disconnect
  [[lindex $flops end] findITerm SI] connect $last
  run_case order {not ordered by placement}

  # Length: chain 0 skips up to 200 flip-flops, which are left off every chain
  set block [fresh_case]
  set flops [first_chain_flops $block [chain_start $block] 201]
  set skipped [expr {min(200, [llength $flops] - 2)}]
  [[lindex $flops 0] findITerm SI] disconnect
  [[lindex $flops $skipped] findITerm SI] disconnect
  [[lindex $flops $skipped] findITerm SI] connect [chain_start $block]
  run_case chain_length {differ by more than}

  # Scan wire: every net off the chains loses its routing
  set block [fresh_case]
  set chain_loads {}
  for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      trace_chain [$scan_in getNet] 1000000
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $chain_loads [$net getId]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  run_case scan_wire {scan wire is|no signal net has routed wire}

  if {$design eq "srp_port"} {
    # Utilization: every buffer removed
    set block [fresh_case]
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    run_case utilization {utilization}
  } else {
    # Channel: u_port0 moves 6 um west
    set block [fresh_case]
    set partition [$block findInst u_port0]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {$x - 6 * [$block getDbUnitsPerMicron]}] $y
    run_case channel {channel}

    # Lockup: chain 0 bypasses its latch
    set block [fresh_case]
    set latch ""
    foreach inst [$block getInsts] {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch $inst
        break
      }
    }
    set input [[$latch findITerm D] getNet]
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $latch
    run_case lockup {not flops, a lockup latch}

    # End: the last flip-flop before a latch is named as a synchroniser stage
    set block [fresh_case]
    set stops [lindex [trace_chain [chain_start $block] 1000000] 0]
    set before ""
    foreach stop $stops {
      if {[lindex $stop 0] eq "latch"} {
        break
      }
      set before [lindex $stop 1]
    }
    $before rename "u_selftest_sync.stage1_x"
    run_case sync_end {synchroniser stage}
  }

  if {$selftest_misses} {
    error "check_final selftest: $selftest_misses case(s) did not fail as expected"
  }
  puts "PASS check_final selftest for $design"
  exit 0
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database [open_database $::env(FINAL_DATABASE)]
set block [[$database getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set chain_loads {}
if {[$block getName] ne $design} {
  fail "the database holds [$block getName], not $design"
}

# ----------------------------------------------------------------------------
# Cell mix and utilization
# ----------------------------------------------------------------------------
# Fill and decap (CORE SPACER), taps (CORE WELLTAP), end caps and any other
# cell without a signal pin are physical only and left out of the SLVT count.
set cells 0
set slvt 0
set physical {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || !$signal} {
    dict incr physical [regsub {x?[0-9p]*_ASAP7.*} [$master getName] {}]
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "the database holds no standard cells"
} else {
  set share [expr {double($slvt) / $cells}]
  if {$share > [dict get $target slvt_share]} {
    fail [format "SLVT cells are %.1f%% of %d standard cells, above %.0f%%" [expr {100 * $share}] $cells \
      [expr {100 * [dict get $target slvt_share]}]]
  }
  note [format "SLVT %d of %d standard cells (%.1f%%), not counting %s" $slvt $cells [expr {100 * $share}] \
    [join [lmap {name count} $physical {string cat "$count $name"}] {, }]]
}

if {[dict exists $target utilization]} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {($cell_area + $macro_area) / $core_area}]
  set lowest [expr {[dict get $target utilization] - [dict get $target utilization_band]}]
  set highest [expr {[dict get $target utilization] + [dict get $target utilization_band]}]
  if {$measured < $lowest || $measured > $highest} {
    fail [format "utilization %.1f%% lies outside %.1f%% to %.1f%%" [expr {100 * $measured}] \
      [expr {100 * $lowest}] [expr {100 * $highest}]]
  }
  note [format "utilization %.1f%% (cells %.0f um2 without fill, macros %.0f um2, core %.0f um2), accepted %.1f%% to %.1f%%" \
    [expr {100 * $measured}] $cell_area $macro_area $core_area [expr {100 * $lowest}] [expr {100 * $highest}]]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# A gap between neighbouring partitions that holds no macro is a plain
# channel. The gap that holds the tag banks is the central column.
if {[dict exists $target channel_max_um]} {
  set partitions {}
  set others {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $target partition_master]} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend others $inst
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partition instances, not 4"
  }
  set widths {}
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [lindex $partitions [expr {$index - 1}] 1]
    set east [lindex $partitions $index 1]
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set label "[$west getName] to [$east getName]"
    if {$x1 < $x0} {
      fail "$label overlap"
      continue
    }
    set held 0
    foreach macro $others {
      set box [$macro getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        set held 1
      }
    }
    if {$held} {
      lappend widths [format "%s %.2f um (column)" $label [um [expr {$x1 - $x0}]]]
    } else {
      lappend widths [format "%s %.2f um" $label [um [expr {$x1 - $x0}]]]
      if {[um [expr {$x1 - $x0}]] > [dict get $target channel_max_um]} {
        fail [format "plain channel %s is %.2f um, above %.0f um" $label [um [expr {$x1 - $x0}]] \
          [dict get $target channel_max_um]]
      }
    }
  }
  note "channels: [join $widths {, }]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_x {}
set edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || ![llength [[lindex $pins 0] getBoxes]]} {
    fail "port $name has no pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    dict set edge $name south
  } elseif {[$box yMax] == [$die yMax]} {
    dict set edge $name north
  } else {
    dict set edge $name other
  }
}

proc pin_group {name} {
  foreach {group patterns} [dict get $::target south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  foreach pattern [dict get $::target north] {
    if {[string match $pattern $name]} {
      return north
    }
  }
  return ""
}

set spans {}
set misplaced 0
dict for {name side} $edge {
  set group [pin_group $name]
  set wanted [expr {$group eq "north" ? "north" : "south"}]
  if {$group eq ""} {
    fail "port $name belongs to no edge of the plan"
  } elseif {$side ne $wanted} {
    if {[incr misplaced] <= 5} {
      fail "port $name is on the $side edge, not the $wanted edge"
    }
  } elseif {$group ne "north"} {
    set x [dict get $pin_x $name]
    if {![dict exists $spans $group]} {
      dict set spans $group [list $x $x]
    }
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more ports are on the wrong edge"
}

# South groups west to east, without overlap
set previous ""
set previous_east -1
foreach {group patterns} [dict get $target south] {
  if {![dict exists $spans $group]} {
    fail "no $group pins on the south edge"
    continue
  }
  lassign [dict get $spans $group] low high
  if {$low <= $previous_east} {
    fail "$group pins start west of the last $previous pin"
  }
  set previous $group
  set previous_east $high
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {[dict exists $target west_half]} {
  foreach group [dict get $target west_half] {
    if {[dict exists $spans $group] && [lindex [dict get $spans $group] 1] >= $middle} {
      fail "$group pins reach into the east half"
    }
  }
  foreach group [dict get $target east_half] {
    if {[dict exists $spans $group] && [lindex [dict get $spans $group] 0] <= $middle} {
      fail "$group pins reach into the west half"
    }
  }
  foreach group [dict get $target centre] {
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      if {$low > $middle || $high < $middle} {
        fail [format "%s pins span %.1f to %.1f um, away from the centre at %.1f um" $group [um $low] [um $high] \
          [um $middle]]
      }
    }
  }
}

# Bit order inside the partition's south edge, as the settings list it
if {[info exists south_pins]} {
  set last_x -1
  set last_name ""
  foreach name $south_pins {
    set bits {}
    dict for {pin x} $pin_x {
      if {$pin eq $name || [regexp "^$name\\\[(\[0-9\]+)\\\]\$" $pin -> index]} {
        lappend bits [list $pin [expr {$pin eq $name ? -1 : $index}] $x]
      }
    }
    foreach bit [lsort -integer -index 1 $bits] {
      lassign $bit pin - x
      if {$x <= $last_x} {
        fail "south pin $pin lies west of $last_name, against the pin order"
        break
      }
      set last_x $x
      set last_name $pin
    }
  }
}
note "[dict size $edge] signal ports checked for edge and order"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set flops [scan_flops $block]
set chain_count [dict get $target scan_chains]
set lengths {}
set chained 0
set worst_ratio 0.0

if {$design eq "srp_port"} {
  lassign [trace_partition $block] segments all worst_ratio
  dict for {segment length} $segments {
    lappend lengths $length
    incr chained $length
  }
} else {
  if {![info exists ::env(PORT_DATABASE)] || $::env(PORT_DATABASE) eq ""} {
    error "check_final: srp_top needs PORT_DATABASE for the partition's segments"
  }
  set port_database [open_database $::env(PORT_DATABASE)]
  set saved_loads $chain_loads
  lassign [trace_partition [[$port_database getChip] getBlock]] segments - port_ratio
  set chain_loads $saved_loads
  note "partition segments [join [dict values $segments] { }] flip-flops, from $::env(PORT_DATABASE)"

  set per_port [dict get $target chains_per_port]
  set lockups {}
  set ratios {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "chain $chain has no connected scan_in port"
      continue
    }
    lassign [trace_chain [$scan_in getNet] [expr {[llength $flops] + 10}]] stops error
    if {$error ne ""} {
      fail "chain $chain: $error"
      continue
    }
    set kinds [join [lmap stop $stops {lindex $stop 0}]]
    regsub -all {(flop ?)+} $kinds {flops } pattern
    if {[string trim $pattern] ne "flops latch partition port"} {
      fail "chain $chain runs [string trim $pattern], not flops, a lockup latch, a partition and scan_out"
      continue
    }
    set latch [lindex [lsearch -inline -index 0 $stops latch] 1]
    set partition_pin [lindex [lsearch -inline -index 0 $stops partition] 1]
    set out_port [lindex $stops end 1]
    lappend lockups [[$latch getMaster] getName]
    if {[clock_root [[$latch findITerm CLK] getNet]] ne "clk"} {
      fail "the lockup latch [$latch getName] of chain $chain is not on the top's clk tree"
    }
    set wanted_inst "u_port[expr {$chain / $per_port}]"
    set segment [expr {$chain % $per_port}]
    set wanted_pin "scan_in\[$segment\]"
    if {[[$partition_pin getInst] getName] ne $wanted_inst || [[$partition_pin getMTerm] getName] ne $wanted_pin} {
      fail "chain $chain enters [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName], not $wanted_inst/$wanted_pin"
    }
    if {[$out_port getName] ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at [$out_port getName]"
    }
    set top_flops [flops_of $stops]
    set ratio [check_segment_order "top segment of chain $chain" $top_flops]
    set worst_ratio [expr {max($worst_ratio, $ratio)}]
    lappend ratios [format %.2f $ratio]
    if {![dict exists $segments $segment]} {
      fail "chain $chain has no traced partition segment $segment"
      continue
    }
    lappend lengths [expr {[llength $top_flops] + [dict get $segments $segment]}]
    incr chained [llength $top_flops]
  }
  note "lockup latches: [join [lsort -unique $lockups] {, }]"
  note "top segment links against a nearest-neighbour tour: $ratios"
  note [format "partition segments ordered within %.2f times a nearest-neighbour tour" $port_ratio]
}

if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest < (1.0 - [dict get $target chain_spread]) * $longest} {
    fail [format "chain lengths differ by more than %.0f%% of the longest (%d to %d)" \
      [expr {100 * [dict get $target chain_spread]}] $shortest $longest]
  }
  if {$chained != [llength $flops]} {
    fail "the chains hold $chained of the level's [llength $flops] scan flip-flops"
  }
  note "chains [join $lengths { }] flip-flops"
  note [format "links within %.2f times a nearest-neighbour tour, accepted up to %.2f" $worst_ratio \
    [dict get $target tour_factor]]
} else {
  fail "[llength $lengths] of $chain_count chains traced"
}

# ----------------------------------------------------------------------------
# Scan wire
# ----------------------------------------------------------------------------
check_scan_wire $block

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text $notes {
  puts "NOTE $text"
}
foreach text $failures {
  puts "FAIL $text"
}
if {[llength $failures]} {
  error "check_final: [llength $failures] check(s) failed on $::env(FINAL_DATABASE)"
}
puts "PASS check_final on $::env(FINAL_DATABASE)"
