# ============================================================================
# clock_feed.tcl : clock pins hung on a built register tree
# ============================================================================
# Registers as {inst x y}, with the clock pin's position in database units
proc register_positions {registers} {
  set positions {}
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found x y
    lappend positions [list $register $x $y]
  }
  return $positions
}

# The net above the leaf buffer of the register nearest to (x, y). A clock
# pin hung there is one leaf buffer ahead of that register.
proc register_tree_branch {positions x y} {
  set nearest ""
  foreach position $positions {
    lassign $position register register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf_buffer [[[[$nearest findITerm CLK] getNet] getFirstOutput] getInst]
  return [[$leaf_buffer findITerm A] getNet]
}

# insert_buffer numbers the names it is given, so the buffer and its output
# net are named again after it. The two names must differ, or a SPEF node
# of the net reads as a pin of the buffer and the net loses its parasitics.
proc insert_clock_buffer {cell net loads x y buffer_name net_name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name $net_name
  set load [sta::sta_to_db_pin [lindex $loads 0]]
  set output [$load getNet]
  set buffer [[$output getFirstOutput] getInst]
  $buffer rename $buffer_name
  $output rename $net_name
}
