# ============================================================================
# paths.tcl : points along rectilinear paths
# ============================================================================

# Length of a path given by its corners, each {x y}
proc path_length {corners} {
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# The point at distance along a path given by its corners
proc path_point {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x y
    lassign $to next_x next_y
    set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $step} {
      set fraction [expr {$step > 0.0 ? $distance / $step : 0.0}]
      return [list [expr {$x + ($next_x - $x) * $fraction}] [expr {$y + ($next_y - $y) * $fraction}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $corners end]
}
