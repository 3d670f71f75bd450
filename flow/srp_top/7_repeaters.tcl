# ============================================================================
# 7_repeaters.tcl : planned repeaters on the crossing nets
# ============================================================================
source flow/srp_top/views.tcl
source flow/common/scan.tcl
source flow/srp_top/settings.tcl
source flow/srp_top/paths.tcl
open_top_stage 7_global_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srp_port"} {
    lappend partitions $inst
  }
}
set partition_south [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set west_pair_east  [expr {[[[$block findInst u_port1] getBBox] xMax]}]
set east_pair_west  [expr {[[[$block findInst u_port2] getBBox] xMin]}]

set partition_north [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]

# Horizontal legs run along the middle of the south channel, or of the north
# channel for the scan pins on the partitions' north edges. East of the
# column they run on M6 over the partitions' south rows instead, spread over
# a band, one level per net in turn. Vertical legs run in the column or in
# the channel that holds their end.
set south_trunk [expr {([$core yMin] + $partition_south) / 2.0 / $dbu}]
set north_trunk [expr {([$core yMax] + $partition_north) / 2.0 / $dbu}]
set die_middle  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# ----------------------------------------------------------------------------
# Crossing nets
# ----------------------------------------------------------------------------
# A crossing starts at a partition pin and runs through the buffers that
# placement left on it to the first cell or top pin that is not a buffer,
# so the gating and merge cells beside the pins stay fixed stages. Those
# buffers are removed and the net is buffered again from its two ends.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [regexp {^BUFx} [$master getName]]}]
}

proc is_bterm {term} {
  return [expr {[$term getObjectType] == $::odb::dbBTermObj}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The net at the head of a chain of buffers
proc root_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_bterm $driver] || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Loads below a root net, through buffers: {iterms bterms buffers}
proc chain_loads {net} {
  set iterms {}
  set bterms [$net getBTerms]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
      lappend buffers $inst
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lassign [chain_loads $below] more_iterms more_bterms more_buffers
        lappend iterms {*}$more_iterms
        lappend bterms {*}$more_bterms
        lappend buffers {*}$more_buffers
      }
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms $buffers]
}

proc term_location {term} {
  global dbu
  if {[is_bterm $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set skip_pins {clk scan_en test_mode}
set roots [dict create]
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    set pin [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in $skip_pins} {
      continue
    }
    dict set roots [root_net $net] 1
  }
}
puts "Crossing nets found: [dict size $roots]"

# ----------------------------------------------------------------------------
# Ingress valid gates
# ----------------------------------------------------------------------------
# A partition's ing_valid comes from its interface enable's gate, which
# global placement puts beside the top pin. From there the gate and the two
# buffers that repair put behind it took 127 ps of ing3_valid's crossing
# (run T20b). The gates that feed ing_valid alone go to the channel below
# the partition pin, and the nets into them, from the top pin and from the
# enable, become the crossings.
# The gates of a dict whose outputs reach only other gates of it and loads
# that the command prefix accepts; the dict's values are kept
proc exclusive_gates {gates accepts} {
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach gate [dict keys $gates] {
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set outside [llength [[$output getNet] getBTerms]]
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $gates [$load getInst]] && ![{*}$accepts $load]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset gates $gate
          set pruned 1
          break
        }
      }
    }
  }
  return $gates
}

set valid_gates [dict create]
set gate_row [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_y [expr {$partition_south - round(($macro_halo + 0.5) * $dbu) - $gate_row}]
foreach partition $partitions {
  set pin [$partition findITerm ing_valid]
  set cone [dict create]
  foreach gate [logic_cone [list [$pin getNet]] backward] {
    dict set cone $gate 1
  }
  set cone [exclusive_gates $cone [list apply {{pin load} {expr {$load eq $pin}}} $pin]]
  # Buffers that placement left in the cone would stand idle beside the
  # pin: two BUFx6f there took 38 ps of ing3_valid (trial T21b).
  foreach gate [dict keys $cone] {
    if {![is_buffer $gate]} {
      continue
    }
    set input [[$gate findITerm A] getNet]
    set output [[$gate findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $gate} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
    dict unset cone $gate
  }
  if {![dict size $cone]} {
    error "[$partition getName]/ing_valid has no gate of its own"
  }
  lassign [term_location $pin] pin_x
  foreach gate [dict keys $cone] {
    $gate setLocation [expr {round($pin_x * $dbu)}] $gate_y
    dict set valid_gates $gate $partition
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$input getNet]]
      if {$driver ne "" && ([is_bterm $driver] || ![dict exists $cone [$driver getInst]])} {
        dict set roots [root_net [$input getNet]] 1
      }
    }
  }
}
puts "Ingress valid gates beside their partition pins: [dict size $valid_gates]"
puts "Crossing nets with the nets into them: [dict size $roots]"

# ----------------------------------------------------------------------------
# Egress slices beside their pins
# ----------------------------------------------------------------------------
# A slice register whose outputs reach top pins goes to the middle of those
# pins, and one that feeds only other registers goes beside the first of
# them. The registers are spread over the south channel's rows,
# and the gates in front of them go with them. The status merge ahead of
# port 0's descriptor slice stays where global placement put it.

# Top pins and registers reached from a net through logic: {bterms insts}
proc cone_ends {net} {
  set pins {}
  set registers {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend pins {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      # A scan input leads to the chain's next flip-flop, which may lie in
      # the column. Followed, it drew slice registers there (trial T11a:
      # dsc_skid[37] of egr3 at y = 60 um and data_skid[113] at 257 um).
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] ni {SI SE}} {
          lappend registers $inst
        }
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [list $pins $registers]
}

set halo [expr {$macro_halo + 0.5}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_rows [expr {int(($partition_south - $halo * $dbu - [$core yMin]) / $row_height)}]

# Rows are taken with a stride near 0.618 of the row count and prime to it.
# Taken in turn, neighbouring bits climbed one row per pin, and legalization
# packed each diagonal into full rows with empty ones between, where the
# detailed router did not converge (trial T19: 3,797 of 3,801 violations
# under egr0's pins).
set row_stride [expr {round(0.618 * $channel_rows)}]
while {1} {
  set divisor $channel_rows
  set remainder $row_stride
  while {$remainder} {
    lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
  }
  if {$divisor == 1} {
    break
  }
  incr row_stride
}
set slice_set [dict create]
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set slice_set $inst 1
  }
}
set slice_registers 0
set slice_gates [dict create]
set feeding {}
foreach inst [dict keys $slice_set] {
  set pins {}
  set next_registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [cone_ends [$iterm getNet]] more_pins more_registers
      lappend pins {*}$more_pins
      lappend next_registers {*}[lsearch -all -inline -not -exact $more_registers $inst]
    }
  }
  if {[llength $pins]} {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [term_location $pin] 0}]] / [llength $pins]}]
    set row [expr {$slice_registers * $row_stride % $channel_rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {[$core yMin] + $row * $row_height}]
    incr slice_registers
  } elseif {[llength $next_registers]} {
    set slice_loads [lmap next $next_registers {expr {[dict exists $slice_set $next] ? $next : [continue]}}]
    lappend feeding [list $inst [lindex [concat $slice_loads $next_registers] 0]]
  } else {
    error "[$inst getName] reaches no top pin and feeds no register"
  }
}
# A register may feed one that is itself placed by another, so the copies
# are repeated until every chain has reached a register placed by its pins.
# With one pass, data_skid_valid of egr3 stayed in the column (trial T9b:
# -481 ps).
for {set pass 0} {$pass < [llength $feeding]} {incr pass} {
  set moved 0
  foreach pair $feeding {
    lassign $pair inst next
    if {[$inst getLocation] ne [$next getLocation]} {
      $inst setLocation {*}[$next getLocation]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}
incr slice_registers [llength $feeding]
if {!$slice_registers} {
  error "no egress slice register found"
}

# Gates between an egress pin and the slice registers, such as the valid
# gates and the load enables, go beside their pins. Left in the column by
# global placement, they put 400 um of wire on egr3_valid (trial T9a: -636
# ps after repair).
set pin_gates [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^egr[0-9]_} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "backward" : "forward"}]
  foreach inst [logic_cone [list [$bterm getNet]] $direction] {
    dict lappend pin_gates $inst [lindex [term_location $bterm] 0]
  }
}
dict for {inst xs} $pin_gates {
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set row [expr {[dict size $slice_gates] * $row_stride % $channel_rows}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {[$core yMin] + $row * $row_height}]
  dict set slice_gates $inst 1
}

# Every gate that feeds slice registers alone goes to the mean place of the
# registers that it feeds. Moving only gates with a single load left
# multiplexers with two in the column (trial T9c: -231 ps from dsc_skid to
# the main descriptor register of egr3). Gates with other loads, such as
# the reset and test-mode buffers, stay.
set fed_registers [dict create]
foreach inst [dict keys $slice_set] {
  set data_pin [$inst findITerm D]
  if {$data_pin eq "NULL"} {
    continue
  }
  foreach gate [logic_cone [list [$data_pin getNet]] backward] {
    dict lappend fed_registers $gate [$inst getLocation]
  }
}
set fed_registers [exclusive_gates $fed_registers \
  [list apply {{slices load} {dict exists $slices [$load getInst]}} $slice_set]]

# The gates after a slice register that lead only to a partition, such as
# the inverter on a ready register's QN, go beside that register. Left in
# the column, it made the crossing to u_port3's egr_ready start there
# (trial T9d: ready at 895 ps at the partition pin).
foreach register [dict keys $slice_set] {
  set output [$register findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach gate [logic_cone [list [$output getNet]] forward] {
    if {![dict exists $fed_registers $gate] && ![dict exists $pin_gates $gate]} {
      dict lappend fed_registers $gate [$register getLocation]
    }
  }
}

dict for {gate places} $fed_registers {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  dict set slice_gates $gate 1
}

puts "Egress slice registers placed by their pins: $slice_registers"
puts "Gates moved beside them or their pins: [dict size $slice_gates]"

# Tie cells follow their loads
# Global placement put each tie beside its load. Left behind when the load
# moved to the egress pins, a tie drove 230 um of wire to a set pin of
# egr3's descriptor enable (trial T11c: 499 ps of slew).
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      lassign [$load getLocation] load_x load_y
      lassign [$inst getLocation] tie_x tie_y
      if {abs($load_x - $tie_x) + abs($load_y - $tie_y) > 10 * $dbu} {
        $inst setLocation $load_x $load_y
        incr moved_ties
      }
      break
    }
  }
}
puts "Tie cells moved beside their loads: $moved_ties"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain i runs from scan_in[i] through a top segment, a lockup latch on that
# segment's clock, and segment i mod 4 of partition i div 4, to scan_out[i].
# The top's scan flip-flops are split by x into equal stripes, west to east,
# so chains 0 to 3 take the stripes nearest u_port0. The segments are
# stitched once the slice registers stand by the egress pins. Stitched at
# global placement, chains jumped between the slices of different ports,
# and their buffered scan wires made most of the south channel's overflow
# (trial T11d: 272 of the 400 worst nets).
set partitions {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srp_port"} {
    lappend partitions $inst
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set low   [expr {$chain * $total / $scan_chains}]
  set high  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set order [serpentine_order [lrange $flops $low $high] $scan_column_width]
  set order [avoid_sync_end $order $sync_first_stage]

  # scan_in[i] now feeds the segment instead of the partition
  set partition [lindex $partitions [expr {$chain / 4}]]
  set partition_in [$partition findITerm "scan_in\[[expr {$chain % 4}]\]"]
  set head [$partition_in getNet]
  $partition_in disconnect
  set previous [connect_segment $head $order]

  # Lockup latch beside the segment's last flip-flop
  set last [lindex $order end]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set latch_out [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $latch_out
  $partition_in connect $latch_out
  $latch setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $latch setPlacementStatus PLACED

  lappend lengths [llength $order]
}
remove_unloaded_ties
puts "Top scan segments: [join $lengths { }] flip-flops"

# ----------------------------------------------------------------------------
# Repeater sites
# ----------------------------------------------------------------------------
# Repeaters stand only in the south and north channels, in the plain
# channels between u_port0 and u_port1 and between u_port2 and u_port3, and
# in the central column, clear of the partitions' halos.
proc box_um {x0 y0 x1 y1} {
  global dbu
  return [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
set partition_x {}
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set box [[$block findInst $name] getBBox]
  lappend partition_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lassign $partition_x p0_west p0_east p1_west p1_east p2_west p2_east p3_west p3_east
lassign [box_um [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_west core_south core_east core_north
set south_edge [expr {$partition_south / double($dbu)}]
set north_edge [expr {$partition_north / double($dbu)}]
set sites [list \
  [list $core_west $core_south $core_east [expr {$south_edge - $halo}]] \
  [list $core_west [expr {$north_edge + $halo}] $core_east $core_north] \
  [list [expr {$p0_east + $halo}] $core_south [expr {$p1_west - $halo}] $core_north] \
  [list [expr {$p1_east + $halo}] $core_south [expr {$p2_west - $halo}] $core_north] \
  [list [expr {$p2_east + $halo}] $core_south [expr {$p3_west - $halo}] $core_north]]

set column_west [expr {$p1_east + $halo}]
set column_east $p2_west
set band_floor  [expr {$south_edge + $halo}]

# Tag banks and their halos hold no repeater
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lassign [box_um [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend banks [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
}

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc on_site {x y} {
  global sites banks
  foreach bank $banks {
    if {[in_box $x $y $bank]} {
      return 0
    }
  }
  foreach site $sites {
    if {[in_box $x $y $site]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Descent to u_port3
# ----------------------------------------------------------------------------
# The crossings bound for u_port3 alone leave the band. They rise in the
# column between the two bank stacks to levels of their own, cross u_port2
# there and turn down in the channel between u_port2 and u_port3, whose
# repeaters take the descent. They reach their pins along u_port3's south
# edge. On the band, their last spans into u_port3 had to share the M6
# levels within reach of the pins with the crossings bound for u_port2 (run
# REL2 and trials T17 and T18: -180.2 to -410.4 ps on ing3_data).
#
# Above the banks, where they all ran from trial T19 to run T20b, each was
# about 575 um long from its pin, and ing3_data's crossing took 385 ps at
# global route (trial T21b). Below the banks the column has sites up to its
# east edge, within one span of the channel beyond u_port2, and a path is
# about 320 um long. But the band's 640 paths need more M6 than their 13
# levels hold, and with all 216 descents on the levels above the band the
# global route overflowed at u_port2's west edge and took ing3_data round
# it (trial T21c: -416.8 ps). The ingress crossings, which come from top
# pins, therefore take the levels just below the banks, and the descents
# of the top's own logic keep the levels above them.
set bank_edges [lsort -real [concat {*}[lmap bank $banks {list [lindex $bank 0] [lindex $bank 2]}]]]
set rise_x [expr {([lindex $bank_edges 1] + [lindex $bank_edges end-1]) / 2.0}]
foreach bank $banks {
  if {$rise_x > [lindex $bank 0] && $rise_x < [lindex $bank 2]} {
    error "no gap between the bank stacks for the rise to u_port3's levels"
  }
}
set descent_x [expr {($p2_east + $p3_west) / 2.0}]

set bank_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 1}]]
set bank_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]
set low_ceiling [expr {$band_floor + $trunk_step * floor(($bank_bottom - $band_floor) / $trunk_step)}]
set low_floor [expr {$band_floor + $trunk_step * $trunk_levels}]
set descent_floor [expr {$band_floor + $trunk_step * ceil(($bank_top - $band_floor) / $trunk_step)}]
set descent_ceiling [expr {$north_edge - $halo}]
set port3 [$block findInst u_port3]

# Below the banks a path need not rise between the stacks. The ingress
# crossings rise at places spread over the column's width and turn down over
# u_port3 straight to their pins, one span from the repeater in the channel
# beside it. All rising at one place and turning down in that channel, their
# second and last spans took about twice their length in global route (run
# T22: -82.1 ps on ing3_data in sign-off), where 145 paths ran along
# u_port3's south edge on the M6 tracks below the band.
proc descent_corners {x0 y0 x1 y1 trunk_y band_y {rise ""}} {
  global column_west rise_x descent_x
  if {$rise eq ""} {
    set rise $rise_x
    set turn $descent_x
  } else {
    set turn $x1
  }
  if {$x0 < $column_west} {
    set corners [list [list $x0 $y0] [list $x0 $trunk_y] [list $rise $trunk_y]]
  } else {
    set corners [list [list $x0 $y0] [list $rise $y0]]
  }
  lappend corners [list $rise $band_y] [list $turn $band_y] [list $turn $y1] [list $x1 $y1]
  return $corners
}

# ----------------------------------------------------------------------------
# Repeater plan
# ----------------------------------------------------------------------------
# A path runs from its driver straight to its trunk line, along it, and
# straight to its load. A path that reaches east of the column rises in the
# column's west part from the south trunk to its band level. A repeater goes
# at the farthest site on the path within repeater_span of the one before,
# and each load takes the repeater nearest to it. Trunks in the south
# channel gave less wire than trunks over the partitions before the egress
# slices existed (trials T7b and T7c: 666,000 against 760,000 um). With the
# slices in the channel's east half, its repeaters and the buses on M2 to M4
# left 14,299 detailed route violations under u_port2's ingress pins (run
# REL1), and the buses' M2 and M3 spans there cost up to 238 ps a stage.
proc path_corners {x0 y0 x1 y1 trunk_y band_y} {
  global column_west column_east
  if {$band_y < 0 || max($x0, $x1) <= $column_east} {
    return [list [list $x0 $y0] [list $x0 $trunk_y] [list $x1 $trunk_y] [list $x1 $y1]]
  }
  if {min($x0, $x1) >= $column_west} {
    return [list [list $x0 $y0] [list $x0 $band_y] [list $x1 $band_y] [list $x1 $y1]]
  }
  set corners [list [list $x0 $y0] [list $x0 $trunk_y] [list $column_west $trunk_y] \
    [list $column_west $band_y] [list $x1 $band_y] [list $x1 $y1]]
  if {$x0 > $x1} {
    set corners [list [list $x0 $y0] [list $x0 $band_y] [list $column_west $band_y] \
      [list $column_west $trunk_y] [list $x1 $trunk_y] [list $x1 $y1]]
  }
  return $corners
}

# The next repeater's path distance, or -1 past the load
proc next_site {corners from to} {
  global repeater_span
  for {set at [expr {min($to - 1.0, $from + $repeater_span)}]} {$at > $from + 1.0} {set at [expr {$at - 1.0}]} {
    if {[on_site {*}[path_point $corners $at]]} {
      return $at
    }
  }
  for {set at [expr {$from + $repeater_span + 1.0}]} {$at < $to - 1.0} {set at [expr {$at + 1.0}]} {
    if {[on_site {*}[path_point $corners $at]]} {
      return $at
    }
  }
  return -1
}

# The last repeater of a band path into the south channel beyond the column.
# Taken at the farthest site within a span, it stood at the column's east
# edge on the band's lowest level for every such path, since u_port2's
# south rows hold no site. About 150 of them piled up in 6 x 20 um there,
# and the router left its last 442 violations where their outputs fall to
# the channel (run T20b). The repeater now takes one of the sites from
# which its load lies within a span, chosen by multiples of the golden
# ratio so that the paths spread over them.
proc spread_site {corners from to index} {
  global repeater_span
  set low [expr {max($from + 1.0, $to - $repeater_span)}]
  set high [expr {min($to - 1.0, $from + $repeater_span)}]
  set candidates {}
  for {set at $low} {$at <= $high} {set at [expr {$at + 1.0}]} {
    if {[on_site {*}[path_point $corners $at]]} {
      lappend candidates $at
    }
  }
  if {![llength $candidates]} {
    return [next_site $corners $from $to]
  }
  set pick [expr {int(fmod($index * 0.6180339887, 1.0) * [llength $candidates])}]
  return [lindex $candidates $pick]
}

set repeater_master [[ord::get_db] findMaster $repeater_cell]

# A repeater named name at (x, y) um, driven by net: returns its output net
proc place_repeater {net x y name} {
  global block dbu repeater_master
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set output [odb::dbNet_create $block ${name}_y]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $repeater setPlacementStatus PLACED
  return $output
}
set removed 0
set inserted 0
set driver_repeaters 0
set unloaded 0
set spans {}
set count 0
set descents 0
set banded 0
set spread 0
set low_descents 0
set trunk_kept 0
set halved 0
foreach net [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $roots]] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [chain_loads $net] iterms bterms buffers
  lassign [term_location $driver] x0 y0

  set loads {east {} west {}}
  set longest 0
  set north 0
  foreach term [concat $iterms $bterms] {
    lassign [term_location $term] x y
    set longest [expr {max($longest, abs($x - $x0) + abs($y - $y0))}]
    dict lappend loads [expr {$x >= $x0 ? "east" : "west"}] [list $term $x $y]
  }
  foreach term [concat [list $driver] $iterms] {
    if {![is_bterm $term] && [[[$term getInst] getMaster] isBlock]
        && [lindex [term_location $term] 1] > $die_middle} {
      set north 1
    }
  }
  if {$longest <= $repeater_span} {
    continue
  }
  incr count

  # Trunk: the north channel for the scan pins on the partitions' north
  # edges, otherwise the south channel and a level of the band
  set trunk_y [expr {$north ? $north_trunk : $south_trunk}]

  # Buffers left by placement
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set below [$iterm getNet]
      $iterm disconnect
      if {$below ne "NULL" && $below ne $net && ![llength [$below getITerms]] && ![llength [$below getBTerms]]} {
        odb::dbNet_destroy $below
      }
    }
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach term [concat $iterms $bterms] {
    if {[$term getNet] ne $net} {
      $term disconnect
      $term connect $net
    }
  }

  # A top gate that feeds both sides drives one repeater for each, beside
  # it, and keeps its local loads. Driving both sides' first spans itself,
  # an INVx4 on the clear bus carried 154.5 fF at global route, where the
  # router had taken the net 90 um up the column and back around the
  # crowded south end of the column, and u_port3's clr_conn[1] arrived
  # 1117 ps late at SS (trial T11f).
  # A top input pin drives a repeater beside it. buffer_ports leaves a pin
  # that already drives a buffer alone, so 307 pins drove their first
  # repeater 120 um away (trial T21a), and in sign-off, with the ports'
  # BUFx4 driver, such spans reached 413.5 ps of slew (run T20b).
  set gate_driver [expr {![is_bterm $driver] && ![[[$driver getInst] getMaster] isBlock]}]
  set pin_driver [is_bterm $driver]
  set both_sides [expr {[llength [dict get $loads east]] && [llength [dict get $loads west]]}]

  # Repeaters along each side's path to its farthest load
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  foreach side {east west} {
    set side_loads [dict get $loads $side]
    if {![llength $side_loads]} {
      continue
    }
    set side_loads [lsort -real -index 1 $side_loads]
    if {$side eq "west"} {
      set side_loads [lreverse $side_loads]
    }
    lassign [lindex $side_loads end] far_term x1 y1
    # A load in the south channel takes the band's lowest level. From a
    # higher one, the last span into the egress slices under u_port2 was up
    # to 131 um long. A load in the channel just past the column stays on
    # the trunk.
    set band_y [expr {$band_floor + $trunk_step * ($count % $trunk_levels)}]
    set channel_load 0
    if {$north} {
      set band_y -1
    } elseif {$y1 < $south_edge && $x1 < $column_east + $trunk_reach} {
      set band_y -1
      if {$x1 > $column_east} {
        incr trunk_kept
      }
    } elseif {$y1 < $south_edge} {
      set band_y $band_floor
      set channel_load 1
    }
    set corners [path_corners $x0 $y0 $x1 $y1 $trunk_y $band_y]

    # Paths whose loads are all u_port3's pins turn down beside it. A top
    # input pin is listed among its own net's loads, and is passed over.
    set port3_loads 0
    set other_loads 0
    foreach load $side_loads {
      set term [lindex $load 0]
      if {$term eq $driver} {
        continue
      } elseif {![is_bterm $term] && ([$term getInst] eq $port3 || ([dict exists $valid_gates [$term getInst]]
                                       && [dict get $valid_gates [$term getInst]] eq $port3))} {
        incr port3_loads
      } else {
        incr other_loads
      }
    }
    set descent [expr {!$north && $side eq "east" && $x0 < $p2_west && $port3_loads && !$other_loads}]
    if {$descent && $pin_driver} {
      set band_y [expr {$low_ceiling - $trunk_step * ($low_descents / $descent_wires)}]
      if {$band_y < $low_floor} {
        error "[$net getName]: no level left below the banks for the descent to u_port3"
      }
      set rise_low [expr {max($x0, $column_west)}]
      set rise_high [expr {$column_east - $halo - 1.0}]
      set rise [expr {$rise_low + fmod($low_descents * 0.6180339887, 1.0) * ($rise_high - $rise_low)}]
      set corners [descent_corners $x0 $y0 $x1 $y1 $trunk_y $band_y $rise]
      incr low_descents
    } elseif {$descent} {
      set band_y [expr {$descent_floor + $trunk_step * ($descents / $descent_wires)}]
      if {$band_y > $descent_ceiling} {
        error "[$net getName]: no level left above the banks for the descent to u_port3"
      }
      set corners [descent_corners $x0 $y0 $x1 $y1 $trunk_y $band_y]
      incr descents
    } elseif {$band_y >= 0 && max($x0, $x1) > $column_east} {
      incr banded
    }
    set length [path_length $corners]
    set nodes [list [list $x0 $y0 $net]]
    if {(($gate_driver && $both_sides) || $pin_driver) && $length > $repeater_span} {
      set output [place_repeater $net $x0 $y0 crossing_${name}_$inserted]
      incr inserted
      incr driver_repeaters
      # Loads as near the driver as this repeater stay on the driver's net,
      # since a load takes the first of equally near nodes.
      lappend nodes [list $x0 $y0 $output]
    }
    set spread_last [expr {$channel_load && !$descent && max($x0, $x1) > $column_east}]
    set at 0.0
    while {$length - $at > $repeater_span} {
      if {$spread_last && $length - $at <= 2 * $repeater_span} {
        set next [spread_site $corners $at $length $spread]
        incr spread
      } else {
        set next [next_site $corners $at $length]
        # Before a stretch without sites, such as the M6 run over u_port2, the
        # farthest site within a span can leave a hop of a few microns to the
        # stretch's edge, which cost ingress crossings to u_port3 about 25 ps
        # (trial T24a). The span before such a hop is then halved.
        if {$next > 0 && $length - $next > $repeater_span} {
          set after [next_site $corners $next $length]
          if {$after > 0 && $after - $next < $short_hop} {
            set middle [next_site $corners $at [expr {($at + $after) / 2.0 + 1.0}]]
            if {$middle > $at} {
              set next $middle
              incr halved
            }
          }
        }
      }
      if {$next < 0} {
        break
      }
      lappend spans [list [expr {$next - $at}] [$net getName]]
      set at $next
      lassign [path_point $corners $at] x y
      set output [place_repeater [lindex $nodes end 2] $x $y crossing_${name}_$inserted]
      incr inserted
      lappend nodes [list $x $y $output]
    }
    lappend spans [list [expr {$length - $at}] [$net getName]]

    # Each load on the node nearest to it
    foreach load $side_loads {
      lassign $load term x y
      set best [lindex $nodes 0]
      foreach node $nodes {
        if {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)
            < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
          set best $node
        }
      }
      if {[lindex $best 2] ne $net} {
        $term disconnect
        $term connect [lindex $best 2]
      }
    }

    # Where the path turns back towards its driver, a load can lie nearer
    # an earlier repeater than the last, which then drove nothing (trial
    # T12a: crossing_lkp_req_ready__3___532_y). Repeaters left without a
    # load are removed from the end of the chain.
    for {set k [expr {[llength $nodes] - 1}]} {$k > 0} {incr k -1} {
      set output [lindex $nodes $k 2]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
        break
      }
      odb::dbInst_destroy [[$output getFirstOutput] getInst]
      odb::dbNet_destroy $output
      incr unloaded
    }
  }
}
global_connect
puts "Crossing nets buffered: $count"
puts "Placement buffers removed: $removed"
puts "Repeaters inserted: $inserted, of them beside a top input pin or a top gate driving both sides: $driver_repeaters"
puts "Repeaters removed again for want of a load: $unloaded"

set descent_levels [expr {($descents + $descent_wires - 1) / $descent_wires}]
set channel_repeaters 0
foreach inst [$block getInsts] {
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  if {[string match crossing_* [$inst getName]] && $x > $p2_east && $x < $p3_west} {
    incr channel_repeaters
  }
}
puts "Band paths below the banks: $banded on $trunk_levels levels"
puts "Paths kept on the south trunk past the column: $trunk_kept"
puts "Spans halved before a short hop: $halved"
puts "Last repeaters spread before the south channel beyond the column: $spread"
puts [format "Band rise to u_port3's levels at x = %.2f um, descent at x = %.2f um" $rise_x $descent_x]
set low_levels [expr {($low_descents + $descent_wires - 1) / $descent_wires}]
puts [format "Ingress descents to u_port3: %d on %d levels from y = %.2f down to %.2f um" \
  $low_descents $low_levels $low_ceiling [expr {$low_ceiling - $trunk_step * ($low_levels - 1)}]]
puts [format "Other descents to u_port3: %d on %d levels from y = %.2f to %.2f um" \
  $descents $descent_levels $descent_floor [expr {$descent_floor + $trunk_step * ($descent_levels - 1)}]]
puts "Repeaters in the channel between u_port2 and u_port3: $channel_repeaters"
set span_file [open $::env(BUILD_DIR)/reports/7_repeaters.txt w]
puts $span_file [format "%-10s %s" "Span um" "Net"]
foreach span [lrange [lsort -real -decreasing -index 0 $spans] 0 49] {
  puts $span_file [format "%-10.1f %s" {*}$span]
}
close $span_file
puts [format "Longest span: %.1f um" [lindex [lsort -real -decreasing -index 0 $spans] 0 0]]


# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------
free_test_inputs
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $port_buffer_cell
repair_design -slew_margin 20 -cap_margin 20

# Setup only: hold waits for the clock tree. Setup repair can leave a few
# slews over the limit, so electrical repair runs once more.
hold_test_inputs
repair_timing -setup -setup_margin 20 -skip_buffer_removal
repair_design -slew_margin 20 -cap_margin 20
global_connect

save_stage 7_repeaters.odb
report_corner_timing $::env(BUILD_DIR)/reports/7_repeaters_timing.rpt
