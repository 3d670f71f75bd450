# ============================================================================
# flat_timing.tcl : timing and clock skew across both levels
# ============================================================================
# Run in sta from the project root. FLAT_CHECK is timing or skew, and
# FLAT_MODE, FLAT_CORNER, FLAT_LIBS, TOP_NETLIST, PORT_NETLIST, TOP_SPEF,
# PORT_SPEF and FLAT_OUT name the rest. FLAT_SDC and FLAT_PARTITIONS replace
# the mode's SDC and the list of copies. With CHECK_SELFTEST set to a folder,
# small bad designs are written there and each must fail for its own reason.

set partitions {u_port0 u_port1 u_port2 u_port3}
set skew_limit 100.0
set failures {}
set notes {}

proc fail {text} {
  lappend ::failures $text
}

proc note {text} {
  lappend ::notes $text
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc verdict {label} {
  foreach text $::notes {
    puts "NOTE $text"
  }
  foreach text $::failures {
    puts "FAIL $text"
  }
  if {[llength $::failures]} {
    error "flat_timing: [llength $::failures] check(s) failed for $label"
  }
  puts "PASS flat_timing $label"
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A two-level design of a few cells: the top's flip-flop feeds the
# partition's through a buffer, and the partition's flip-flop sits behind a
# chain of clock buffers.
proc write_case {folder clock_buffers} {
  set top [open $folder/top.v w]
  puts $top "module srp_top (clk, d, q);
  input clk; input d; output q;
  wire n1, n2;
  DFFHQNx1_ASAP7_75t_R r_top (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_R b_top (.A(n1), .Y(n2));
  srp_port u_port0 (.clk(clk), .d(n2), .q(q));
endmodule"
  close $top

  set port [open $folder/port.v w]
  puts $port "module srp_port (clk, d, q);
  input clk; input d; output q;
  wire c0;"
  for {set index 1} {$index <= $clock_buffers} {incr index} {
    puts $port "  wire c$index;\n  BUFx2_ASAP7_75t_R cb$index (.A(c[expr {$index - 1}]), .Y(c$index));"
  }
  puts $port "  BUFx2_ASAP7_75t_R cb0 (.A(clk), .Y(c0));
  DFFHQNx1_ASAP7_75t_R r_port (.CLK(c$clock_buffers), .D(d), .QN(q));
endmodule"
  close $port

  set sdc [open $folder/case.sdc w]
  puts $sdc "create_clock -name clk -period 1000 \[get_ports clk\]
set_input_delay 100 -clock clk \[get_ports d\]
set_output_delay 0 -clock clk \[get_ports q\]"
  close $sdc

  set spef [open $folder/top.spef w]
  puts $spef [spef_header srp_top]
  spef_net $spef clk {{P clk I} {I r_top:CLK I} {I u_port0:clk I}}
  spef_net $spef d {{P d I} {I r_top:D I}}
  spef_net $spef n1 {{I r_top:QN O} {I b_top:A I}}
  spef_net $spef n2 {{I b_top:Y O} {I u_port0:d I}}
  spef_net $spef q {{I u_port0:q O} {P q O}}
  close $spef

  set spef [open $folder/port.spef w]
  puts $spef [spef_header srp_port]
  spef_net $spef clk {{P clk I} {I cb0:A I}}
  for {set index 1} {$index <= $clock_buffers} {incr index} {
    spef_net $spef c[expr {$index - 1}] [list [list I cb[expr {$index - 1}]:Y O] [list I cb$index:A I]]
  }
  spef_net $spef c$clock_buffers [list [list I cb$clock_buffers:Y O] {I r_port:CLK I}]
  spef_net $spef d {{P d I} {I r_port:D I}}
  spef_net $spef q {{I r_port:QN O} {P q O}}
  close $spef

  # A SPEF of other nets reads cleanly but annotates nothing
  set spef [open $folder/empty.spef w]
  puts $spef [spef_header srp_port]
  spef_net $spef other {{I other_a:Y O} {I other_b:A I}}
  close $spef
}

proc spef_header {design} {
  return [join [list {*SPEF "ieee 1481-1999"} "*DESIGN \"$design\"" {*DATE "0"} {*VENDOR "selftest"} \
    {*PROGRAM "selftest"} {*VERSION "0"} {*DESIGN_FLOW "NAME_SCOPE LOCAL"} {*DIVIDER /} {*DELIMITER :} \
    {*BUS_DELIMITER []} {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {}] \n]
}

# One net with 0.5 fF at each pin and 10 ohm between neighbours
proc spef_net {channel name terms} {
  puts $channel "*D_NET $name [expr {0.5 * [llength $terms]}]\n*CONN"
  foreach term $terms {
    puts $channel "*[join $term { }]"
  }
  puts $channel "*CAP"
  set index 0
  foreach term $terms {
    puts $channel "[incr index] [lindex $term 1] 0.5"
  }
  puts $channel "*RES"
  for {set index 1} {$index < [llength $terms]} {incr index} {
    puts $channel "$index [lindex $terms [expr {$index - 1}] 1] [lindex $terms $index 1] 10"
  }
  puts $channel "*END\n"
}

# A case with no expected text must pass
proc run_case {name expected settings} {
  set folder $::env(CHECK_SELFTEST)
  set log [file join $folder $name.log]
  set command [list env CHECK_SELFTEST= {*}$settings [info nameofexecutable] -no_splash -exit [info script]]
  set status [catch {exec {*}$command > $log 2>@1}]
  set text [read [set channel [open $log]]][close $channel]
  if {$expected eq "" && !$status && [regexp {PASS flat_timing} $text]} {
    puts "SELFTEST $name: passes as expected"
  } elseif {$expected ne "" && $status && [regexp -- $expected $text]} {
    puts "SELFTEST $name: fails as expected ($expected)"
  } else {
    puts "SELFTEST $name: wrong outcome, exit [expr {$status ? {non-zero} : 0}], expected '$expected' (see $log)"
    incr ::selftest_misses
  }
}

if {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST) ne ""} {
  set folder $::env(CHECK_SELFTEST)
  file mkdir $folder
  set selftest_misses 0
  set common [list FLAT_SPEF_OPTIONAL=0 FLAT_MODE=case FLAT_CORNER=slow FLAT_LIBS=$::env(FLAT_LIBS) FLAT_OUT=$folder \
    TOP_NETLIST=$folder/top.v PORT_NETLIST=$folder/port.v FLAT_SDC=$folder/case.sdc FLAT_PARTITIONS=u_port0]

  write_case $folder 1
  set spefs [list TOP_SPEF=$folder/top.spef PORT_SPEF=$folder/port.spef]
  run_case clean {} [concat $common FLAT_CHECK=timing $spefs]
  run_case clean_skew {} [concat $common FLAT_CHECK=skew $spefs]
  run_case missing_spef {no file} [concat $common FLAT_CHECK=timing TOP_SPEF=$folder/top.spef \
    PORT_SPEF=$folder/absent.spef]
  run_case empty_spef {FAIL \d+ loaded pins of u_port0 have no parasitics} [concat $common FLAT_CHECK=timing \
    TOP_SPEF=$folder/top.spef PORT_SPEF=$folder/empty.spef]

  # The partition's clock arrives late behind 40 buffers, so hold and skew fail
  write_case $folder 40
  run_case hold {FAIL hold WNS} [concat $common FLAT_CHECK=timing $spefs]
  run_case skew {FAIL clock arrival spread} [concat $common FLAT_CHECK=skew $spefs]

  if {$selftest_misses} {
    error "flat_timing selftest: $selftest_misses case(s) did not fail as expected"
  }
  puts "PASS flat_timing selftest"
  exit 0
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
set check  [setting FLAT_CHECK]
set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
set label  "$check $mode $corner"
file mkdir $out
if {[info exists ::env(FLAT_PARTITIONS)]} {
  set partitions $::env(FLAT_PARTITIONS)
}

foreach library [setting FLAT_LIBS] {
  if {![file exists $library]} {
    error "flat_timing: no library $library"
  }
  read_liberty $library
}

foreach name {TOP_NETLIST PORT_NETLIST} {
  if {![file exists [setting $name]]} {
    error "flat_timing: no file [setting $name] ($name)"
  }
}
read_verilog [setting TOP_NETLIST]
read_verilog [setting PORT_NETLIST]
link_design srp_top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each level's SPEF serves both corners. The partition's is read once per
# copy, under that copy's path. FLAT_SPEF_OPTIONAL lets a level without a
# SPEF be timed with no wire load while its routing does not exist yet.
set optional [expr {[info exists ::env(FLAT_SPEF_OPTIONAL)] && $::env(FLAT_SPEF_OPTIONAL)}]
set judged {}
foreach {name levels} [list TOP_SPEF srp_top PORT_SPEF $partitions] {
  set spef [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$spef eq ""} {
    if {$optional} {
      note "[join $levels {, }] timed without parasitics, since $name is empty"
    } else {
      fail "no parasitics given in $name for [join $levels {, }]"
    }
    continue
  }
  if {![file exists $spef]} {
    fail "no file $spef ($name)"
    continue
  }
  foreach level $levels {
    if {$level eq "srp_top"} {
      read_spef $spef
    } else {
      read_spef -path $level $spef
    }
    lappend judged $level
  }
}

proc level_of {name} {
  set level [lindex [split $name /] 0]
  return [expr {$level in $::partitions ? $level : "srp_top"}]
}

proc loaded {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] > 1}]
}

# Unannotated drivers, and loads missing from annotated nets, by level. A
# driver whose net has no other pin carries no load and needs no parasitics.
# A load is judged only where the driver's level is judged too, because a
# net that leaves a partition continues in the partition's SPEF.
set annotation $out/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set missing {}
set section ""
set driver_level ""
set channel [open $annotation]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section drivers
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section loads
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {$section eq ""} {
    fail "the annotation report $annotation is not understood at: $line"
    break
  }
  set pin_name [string trim $line]
  set level [level_of $pin_name]
  if {$section eq "loads" && ![string match "  *" $line]} {
    set driver_level $level
  } elseif {$level ni $judged} {
    continue
  } elseif {$section eq "drivers" && [loaded $pin_name]} {
    dict incr missing $level
  } elseif {$section eq "loads" && $driver_level in $judged} {
    dict incr missing $level
  }
}
close $channel
if {$section ne "loads"} {
  fail "the annotation report $annotation lacks its sections"
}
dict for {level count} $missing {
  fail "$count loaded pins of $level have no parasitics (see $annotation)"
}
if {[llength $judged] && ![dict size $missing]} {
  note "parasitics on every loaded net of [join $judged {, }]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {[info exists ::env(FLAT_SDC)]} {
  read_sdc $::env(FLAT_SDC)
} else {
  read_sdc constraints/srp_top_$mode.sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
if {$check eq "timing"} {
  set report $out/timing_${mode}_$corner.rpt
  set summary {}
  foreach {side name} {max setup min hold} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    if {![string is double -strict $wns] || abs($wns) > 1e-3} {
      fail "no $name slack was found"
      continue
    }
    set wns [sta::time_sta_ui $wns]
    set tns [sta::time_sta_ui $tns]
    lappend summary [format "%s WNS %.1f ps TNS %.1f ps" $name $wns $tns]
    if {$wns < 0} {
      fail [format "%s WNS %.1f ps, TNS %.1f ps in %s at %s" $name $wns $tns $mode $corner]
    }
  }
  note "$mode $corner: [join $summary {, }]"
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min_max -format end -group_path_count 10 -digits 1
  verdict $label
  exit 0
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
# The arrival at a register is the mean of its early and late arrival, which
# takes out the OCV derates. Flip-flops and SRAM clock pins on clk count,
# the lockup latches do not.
if {$check ne "skew"} {
  error "flat_timing: FLAT_CHECK is $check, not timing or skew"
}
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  dict lappend arrivals [level_of $name] [list [expr {($late + $early) / 2.0}] $name]
}
if {![dict size $arrivals]} {
  fail "no register is clocked by clk"
  verdict $label
  exit 0
}

set all {}
puts [format "%-10s %9s %9s %9s %9s %7s" Level Registers Earliest Latest Spread Mean]
dict for {level list} $arrivals {
  set list [lsort -real -index 0 $list]
  set times [lmap item $list {lindex $item 0}]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %7.1f" $level [llength $times] $low $high [expr {$high - $low}] $mean]
  set all [concat $all $list]
}
set all [lsort -real -index 0 $all]
set spread [expr {[lindex $all end 0] - [lindex $all 0 0]}]
puts [format "%-10s %9d %9.1f %9.1f %9.1f" all [llength $all] [lindex $all 0 0] [lindex $all end 0] $spread]

puts "Earliest registers (ps)"
foreach item [lrange $all 0 9] {
  puts [format "  %8.1f %s" {*}$item]
}
puts "Latest registers (ps)"
foreach item [lreverse [lrange $all end-9 end]] {
  puts [format "  %8.1f %s" {*}$item]
}

if {$spread > $skew_limit} {
  fail [format "clock arrival spread %.1f ps over %d registers at %s, above %.0f ps" $spread [llength $all] \
    $corner $skew_limit]
}
note [format "clock arrival spread %.1f ps at %s" $spread $corner]
verdict $label
