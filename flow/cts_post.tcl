set ::memory_block [ord::get_db_block]
set ::memory_dbu [$::memory_block getDbUnitsPerMicron]
set ::memory_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set ::delay_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set spacing [expr {200 * $::memory_dbu}]
set lead $::env(MEMORY_CLOCK_LEAD)
source /opt/signoff/sdc.tcl

# branch balance
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
balance_branches placement

proc add_buffer {name x y input_net {master ""}} {
  if {$master eq ""} {
    set master $::memory_buffer
  }
  set buffer [odb::dbInst_create $::memory_block $master $name]
  set output_net [odb::dbNet_create $::memory_block ${name}_clock]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# buffers every spacing along a path of points, the last one at its end
proc buffer_path {prefix input_net points spacing} {
  set net $input_net
  set index 0
  set travelled 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$spacing - $travelled}]
    while {$position < $length} {
      set fraction [expr {$position / double($length)}]
      set net [add_buffer ${prefix}_$index [expr {$x0 + ($x1 - $x0) * $fraction}] \
        [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
      incr index
      set position [expr {$position + $spacing}]
    }
    set travelled [expr {$length - ($position - $spacing)}]
  }
  lassign [lindex $points end] x y
  return [add_buffer ${prefix}_$index $x $y $net]
}

# count buffers in series between a net and some of its loads, placed at a point
proc insert_delay {prefix net loads count x y {master ""}} {
  set last $net
  for {set index 0} {$index < $count} {incr index} {
    set last [add_buffer ${prefix}_$index $x $y $last $master]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last
  }
}

proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc register_mean {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}

proc memory_label {inst} {
  regexp {(well_buffer|emission_table|survivor_ring)\\?\[([0-9])\\?\]} [$inst getName] -> group index
  return ${group}_$index
}

proc south_gap {pin_x} {
  set strip {}
  set bottom ""
  foreach inst [$::memory_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$bottom eq "" || [$box yMin] < $bottom} {
        set bottom [$box yMin]
      }
      lappend strip [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set strip [lsort -integer -index 0 [lmap macro $strip {
    expr {[lindex $macro 2] - $bottom < 400 * $::memory_dbu ? $macro : [continue]}
  }]]
  set best ""
  foreach west [lrange $strip 0 end-1] east [lrange $strip 1 end] {
    set middle [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    if {$best eq "" || abs($middle - $pin_x) < abs([lindex $best 0] - $pin_x)} {
      set best [list $middle [expr {max([lindex $west 2], [lindex $east 2])}]]
    }
  }
  return $best
}

# memory branch

# the branch leaves the clock port, enters the middle band through the south gap
# nearest the pin and runs one chain of buffers to each memory. the port then
# drives two loads, the root of the register tree and the first branch buffer
set port [$::memory_block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found pin_x pin_y
set core [$::memory_block getCoreArea]
set offset [expr {15 * $::memory_dbu}]
lassign [south_gap $pin_x] hub_x gap_top
set hub_y [expr {$gap_top + $offset}]
set root_y [expr {[$core yMin] + $offset}]
set trunk [buffer_path memory_clock_trunk $port_net [list [list $pin_x $root_y] [list $hub_x $root_y] [list $hub_x $hub_y]] $spacing]

set branches {}
foreach pin $::memory_clock_pins {
  set inst [$pin getInst]
  set label [memory_label $inst]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set macro_above [expr {([$box yMin] + [$box yMax]) / 2 > $y}]
  set turn_y [expr {$macro_above ? $y - $offset : $y + $offset}]
  set net [buffer_path memory_clock_$label $trunk [list [list $hub_x $hub_y] [list $hub_x $turn_y] [list $x $turn_y]] $spacing]
  $pin connect $net
  dict set branches $label [list $pin [$inst getName]/A_CLK]
}
set_propagated_clock [all_clocks]

# memory leads

# worst slack of the paths that start or end at a memory, at one corner
proc memory_path_slack {cell side delay corner} {
  set ends [find_timing_paths $side $cell -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc memory_slacks {clock_pin} {
  set cell [get_cells -of_objects [get_pins $clock_pin]]
  set slacks {}
  dict set slacks read_setup [memory_path_slack $cell -from max slow]
  dict set slacks input_setup [memory_path_slack $cell -to max slow]
  foreach corner {slow fast} {
    dict set slacks read_hold_$corner [memory_path_slack $cell -from min $corner]
    dict set slacks input_hold_$corner [memory_path_slack $cell -to min $corner]
  }
  return $slacks
}

# an earlier memory clock gains its read data as much setup slack as it takes from
# its inputs, so the lead moves by half their difference. it stops where the hold of
# either side would fall under the margin at a corner, since past that point hold
# repair takes back on that side what the move gives it. a move at the slow corner
# is scaled to the fast one by the ratio of the memory's own arrivals
proc memory_shift {slacks ratios margin} {
  set read [dict get $slacks read_setup]
  set input [dict get $slacks input_setup]
  if {$read eq "" || $input eq ""} {
    return 0.0
  }
  set shift [expr {($input - $read) / 2.0}]
  set low -1e9
  set high 1e9
  foreach corner {slow fast} {
    set ratio [dict get $ratios $corner]
    set hold [dict get $slacks input_hold_$corner]
    if {$hold ne ""} {
      set low [expr {max($low, ($margin - $hold) / $ratio)}]
    }
    set hold [dict get $slacks read_hold_$corner]
    if {$hold ne ""} {
      set high [expr {min($high, ($hold - $margin) / $ratio)}]
    }
  }
  if {$low > $high} {
    return [expr {($low + $high) / 2.0}]
  }
  return [expr {min(max($shift, $low), $high)}]
}

proc memory_slack_text {slacks} {
  set words {}
  foreach {key label} {read_setup read input_setup inputs} {
    set value [dict get $slacks $key]
    lappend words [expr {$value eq "" ? "$label none" : [format "%s %+.3f" $label $value]}]
  }
  foreach corner {slow fast} {
    foreach {key label} {read_hold read input_hold inputs} {
      set value [dict get $slacks ${key}_$corner]
      lappend words [expr {$value eq "" ? "$label none" : [format "%s %+.3f" $label $value]}]
    }
  }
  lassign $words read input read_slow input_slow read_fast input_fast
  return "setup $read, $input ns (slow); hold $read_slow, $input_slow ns (slow), $read_fast, $input_fast ns (fast)"
}

# balance

# each memory's lead before the register mean is set once, in the first round, from
# its own setup and hold slacks at that round's arrivals. a later memory than its
# lead allows is made up by buffers between the port and the register tree, which
# moves the mean. the others then get buffers at the start of their chains until
# each is within 50 ps of its lead. a buffer is taken as 120 ps until a round has
# measured it, and counts are rounded down so that a memory is not pushed past its
# lead. MEMORY_CLOCK_LEAD caps the lead
set stage_delay 0.12
set trunk_start [[$::memory_block findInst memory_clock_trunk_0] findITerm A]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set leads {}
set last_round 6
for {set round 1} {$round <= $last_round} {incr round} {
  estimate_parasitics -placement
  set mean [register_mean slow]
  set times {}
  dict for {label entry} $branches {
    dict set times $label [arrival [lindex $entry 1] slow]
  }

  if {$round == 1} {
    dict for {label entry} $branches {
      set slacks [memory_slacks [lindex $entry 1]]
      set ratios [dict create slow 1.0 fast [expr {[arrival [lindex $entry 1] fast] / [dict get $times $label]}]]
      set shift [memory_shift $slacks $ratios $hold_margin]
      set wanted [expr {$mean - [dict get $times $label] + $shift}]
      dict set leads $label [expr {min($wanted, $lead)}]
      utl::info FLW 933 [format "%s: lead %.3f ns, wanted %.3f ns, at %.3f ns: %s" $label \
        [dict get $leads $label] $wanted [expr {$mean - [dict get $times $label]}] [memory_slack_text $slacks]]
    }
  }

  set lateness [tcl::mathfunc::max {*}[lmap label [dict keys $branches] {
    expr {[dict get $times $label] - ($mean - [dict get $leads $label])}
  }]]
  utl::info FLW 931 [format "round %d: register mean %.3f ns, memories %.3f to %.3f ns, latest %+.3f ns from its lead" \
    $round $mean [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]] $lateness]
  if {[info exists delayed] && [dict size $delayed] > 0} {
    set measured {}
    dict for {label count} $delayed {
      lappend measured [expr {([dict get $times $label] - [dict get $previous $label]) / $count}]
    }
    set stage_delay [expr {max(0.03, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
  }
  set delayed {}
  set previous $times
  if {$round == $last_round} {
    break
  }

  if {$lateness > 0.05} {
    set count [expr {int(ceil($lateness / $stage_delay))}]
    set loads [lsearch -all -inline -not -exact [$port_net getITerms] $trunk_start]
    insert_delay register_clock_delay_$round $port_net $loads $count $pin_x $root_y
    utl::info FLW 932 "round $round: $count buffers ahead of the register tree"
    continue
  }

  dict for {label entry} $branches {
    set early [expr {$mean - [dict get $leads $label] - [dict get $times $label]}]
    set count [expr {int(floor($early / $stage_delay))}]
    if {$early > 0.05 && $count > 0} {
      set first [[$::memory_block findInst memory_clock_${label}_0] findITerm A]
      lassign [[$first getInst] getLocation] x y
      insert_delay memory_clock_${label}_delay_$round [$first getNet] [list $first] $count $x $y $::delay_buffer
      dict set delayed $label $count
    }
  }
  if {[dict size $delayed] == 0} {
    break
  }
}
dict for {label entry} $branches {
  utl::info FLW 934 [format "%s: lead %.3f ns once balanced: %s" $label \
    [expr {$mean - [dict get $times $label]}] [memory_slack_text [memory_slacks [lindex $entry 1]]]]
}
detailed_placement
estimate_parasitics -placement

# constraints against the built tree

# port delays now count from the registers' mean arrival. the test controls are
# freed again as at the floorplan, so that shift paths get hold repair
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# timing repair at both corners
set cells_before [llength [$::memory_block getInsts]]
set hold_before [llength [lsearch -all [lmap inst [$::memory_block getInsts] {$inst getName}] hold*]]
source [file join [file dirname [info script]] stages.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_SETUP_MARGIN)
stage_margin_set
repair_timing_helper
stage_margin_clear
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold_buffers [expr {[llength [lsearch -all [lmap inst [$::memory_block getInsts] {$inst getName}] hold*]] - $hold_before}]

# clock report
set report [open $::env(REPORTS_DIR)/4_cts_clock.rpt w]
foreach corner {slow fast} {
  set mean [register_mean $corner]
  lassign [::clock_arrival::measure core_clk] name pins means
  set latencies [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
  puts $report [format "core_clk %s: registers %d, insertion delay mean %.3f ns, min %.3f ns, max %.3f ns" \
    $corner [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  dict for {label entry} $branches {
    set time [arrival [lindex $entry 1] $corner]
    puts $report [format "  %-18s %.3f ns, %.3f ns before the mean" $label $time [expr {$mean - $time}]]
  }
}
dict for {label entry} $branches {
  puts $report [format "%-18s %s" $label [memory_slack_text [memory_slacks [lindex $entry 1]]]]
}

# registers on port paths against the mean of their clock
set inputs [get_ports {s_axis_* m_axis_tready reg_req reg_we reg_addr* reg_wdata*}]
set outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast reg_ack reg_err reg_rdata*}]
set port_registers [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
foreach clock {core_clk cfg_clk} {
  foreach corner {slow fast} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach cell $port_registers {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $pin] == 0 || ![dict exists $pins $pin]} {
        continue
      }
      incr count
      set offset [expr {[sta::time_sta_ui [dict get $pins $pin $corner]] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "port registers on %s %s: %d, largest offset from the mean %+.3f ns at %s" \
      $clock $corner $count $worst $worst_pin]
  }
}
puts $report "hold buffers: $hold_buffers, cells added by repair: [expr {[llength [$::memory_block getInsts]] - $cells_before}]"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
