# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Swap to scan flip-flops
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. SE goes to the scan enable port, and SI stays open until the
# chains are stitched after placement. The clock gates' SE pins move to the
# scan enable as well, so that shift reaches every flop.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $enable_net
    incr gates
  }

  remove_unloaded_ties
  puts "Scan swap: $swapped flip-flops, $gates clock gates on $enable_port"
  return $swapped
}

proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chain stitching by placement
# ----------------------------------------------------------------------------
# The scan flip-flops are split by x into as many stripes as there are chains,
# with equal counts. Each stripe is walked in columns of about column_width,
# down and up in turn, with an even number of columns so that every chain
# starts and ends at the north edge, where its scan pins are.
proc stitch_scan_chains {chain_count column_width {sync_pattern ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set order [serpentine_order $stripe $column_width]
    set order [avoid_sync_end $order $sync_pattern]
    connect_chain $chain $order
    lappend chains [llength $order]
  }
  puts "Scan chains: [join $chains { }] flip-flops"
  return $chains
}

proc serpentine_order {stripe column_width} {
  set x_min [lindex [lindex $stripe 0] 1]
  set x_max [lindex [lindex $stripe end] 1]
  set columns [expr {max(2, 2 * round(($x_max - $x_min) / (2.0 * $column_width)))}]
  set step [expr {max(1e-3, ($x_max - $x_min) / $columns)}]

  set bins {}
  for {set column 0} {$column < $columns} {incr column} {
    dict set bins $column {}
  }
  foreach flop $stripe {
    set column [expr {min($columns - 1, int(([lindex $flop 1] - $x_min) / $step))}]
    dict lappend bins $column $flop
  }

  set order {}
  dict for {column members} $bins {
    if {$column % 2 == 0} {
      set members [lsort -real -decreasing -index 2 $members]
    } else {
      set members [lsort -real -increasing -index 2 $members]
    }
    foreach flop $members {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# A chain must not end on a synchroniser's first stage, because the scan-out
# port would then load that stage and break the synchroniser's structure.
proc avoid_sync_end {order sync_pattern} {
  if {$sync_pattern eq ""} {
    return $order
  }
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![string match $sync_pattern [[lindex $order $index] getName]]} {
      break
    }
  }
  set tail [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $tail]]
}

# Shift path through the flip-flops of order from net head, whose last QN
# net is returned
proc connect_segment {head order} {
  set block [ord::get_db_block]
  set previous $head
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  return $previous
}

proc connect_chain {chain order} {
  set block [ord::get_db_block]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  set previous [connect_segment $previous $order]

  # The RTL ties each scan_out low. The tie, and any buffer synthesis put
  # after it, would stay behind on a net named after the port and drive it
  # a second time in the written netlist, so that logic is removed.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_dead_net $tied
  }
  remove_unloaded_ties
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}
