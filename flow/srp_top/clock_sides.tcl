# ============================================================================
# clock_sides.tcl : top register arrivals by clock tree side
# ============================================================================

# The top's register arrivals at SS, split into the south tree's (the
# instances named in the global south_registers) and the column's:
# {south column}, each a dict of pin and time
proc side_arrivals {} {
  global south_registers
  set south [dict create]
  set column [dict create]
  dict for {pin time} [register_clock_arrivals ss] {
    if {[dict exists $south_registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      dict set south $pin $time
    } else {
      dict set column $pin $time
    }
  }
  return [list $south $column]
}

# Middle of the south tree's register arrivals less the column's at SS, in ps
proc south_gap {} {
  lassign [side_arrivals] south_arrivals column_arrivals
  set south [dict values $south_arrivals]
  set column [dict values $column_arrivals]
  return [expr {([tcl::mathfunc::min {*}$south] + [tcl::mathfunc::max {*}$south]
                 - [tcl::mathfunc::min {*}$column] - [tcl::mathfunc::max {*}$column]) / 2.0}]
}
