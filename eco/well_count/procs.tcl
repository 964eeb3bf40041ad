set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
# the library's fanout limit, which the clock tree keeps too
set ::fanout_limit 8
set ::wire_ff_per_um 0.17
set ::gate_cell sg13g2_slgcp_1
set ::delay_cell sg13g2_dlygate4sd3_1

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "eco: no master $name"
  }
  return $master
}

# the database keeps the netlist's escapes on the brackets of flattened names
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} [plain $name]]
}

proc find_net {name} {
  foreach candidate [list $name [escaped $name]] {
    set net [$::eco_block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_inst {name} {
  foreach candidate [list $name [escaped $name]] {
    set inst [$::eco_block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc um {dbu} {
  return [format %.1f [expr {$dbu / double($::eco_dbu)}]]
}

# points and places

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_center [$iterm getInst]]
  }
  return [list $x $y]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_center {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc net_points {net {skip {}}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ni $skip} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# nets and their buffer trees

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net and every net that plain buffers repeat from it
proc tree_nets {net} {
  set found [list $net]
  set seen [dict create $net 1]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [input_loads [lindex $found $index]] {
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ![dict exists $seen $output]} {
        lappend found $output
        dict set seen $output 1
      }
    }
  }
  return $found
}

proc tree_load_count {net} {
  set count 0
  foreach member [tree_nets $net] {
    incr count [llength [input_loads $member]]
  }
  return $count
}

# places of new cells at the weighted mean of their links, {net point x y} to a
# start pin or port and {net cell name} to another new cell, by repeated averaging
proc solve_places {links weights} {
  set all {}
  dict for {name entries} $links {
    foreach entry $entries {
      if {[lindex $entry 1] eq "point"} {
        lappend all [lindex $entry 2]
      }
    }
  }
  if {[llength $all] == 0} {
    utl::error FLW 1001 "eco: the patch touches no start cell"
  }
  set middle [centroid $all]
  set positions {}
  dict for {name entries} $links {
    set points [lmap entry $entries {expr {[lindex $entry 1] eq "point" ? [lindex $entry 2] : [continue]}}]
    dict set positions $name [expr {[llength $points] ? [centroid $points] : $middle}]
  }
  for {set pass 0} {$pass < 60} {incr pass} {
    dict for {name entries} $links {
      set x 0.0
      set y 0.0
      set total 0.0
      foreach entry $entries {
        lassign $entry net kind value
        set weight [expr {[dict exists $weights $net] ? [dict get $weights $net] : 1.0}]
        set point [expr {$kind eq "point" ? $value : [dict get $positions $value]}]
        set x [expr {$x + $weight * [lindex $point 0]}]
        set y [expr {$y + $weight * [lindex $point 1]}]
        set total [expr {$total + $weight}]
      }
      if {$total > 0} {
        dict set positions $name [list [expr {$x / $total}] [expr {$y / $total}]]
      }
    }
  }
  return $positions
}

# a new clock gate joins the tree net of the nearest gate of its own module, or
# of the nearest gate of any module where its own are over 200 um away, since a
# longer wire on a leaf net would move the clock of that leaf's other registers
proc join_gate_clock {iterm created} {
  set gate [$iterm getInst]
  $iterm disconnect
  set prefix [lindex [split [plain [$gate getName]] .] 0]
  set candidates {}
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] getName] ne $::gate_cell || [dict exists $created [$inst getName]]} {
      continue
    }
    set tree_net [[$inst findITerm CLK] getNet]
    if {$tree_net eq "NULL" || [llength [input_loads $tree_net]] >= $::fanout_limit} {
      continue
    }
    set near [distance [inst_center $inst] [inst_center $gate]]
    lappend candidates [list $near [string match $prefix.* [$inst getName]] $inst $tree_net]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 1004 "eco: no clock gate has room on its tree net"
  }
  set candidates [lsort -real -index 0 $candidates]
  set chosen [lindex $candidates 0]
  foreach candidate $candidates {
    if {[lindex $candidate 1] && [lindex $candidate 0] <= 200 * $::eco_dbu} {
      set chosen $candidate
      break
    }
  }
  lassign $chosen near own neighbour tree_net
  $iterm connect $tree_net
  return [list $near $neighbour $tree_net]
}

# groups of at most size loads {x y iterm} and at most span um across, split at
# right angles to the wider side, as the clock branches of the flow are
proc split_loads {loads size span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {max($width, $height) > $span * $::eco_dbu}]
  if {$count <= $size && !$wide || $count == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  if {$wide} {
    set first 1
    set gap -1
    for {set index 1} {$index < $count} {incr index} {
      set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set first $index
      }
    }
  } else {
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {int(round($count * ($groups / 2) / double($groups)))}]
  }
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
    [split_loads [lrange $sorted $first end] $size $span]]
}

# the smallest buffer that drives a group's pins and its estimated wire
proc buffer_for {loads x y} {
  set xs [concat $x [lmap load $loads {lindex $load 0}]]
  set ys [concat $y [lmap load $loads {lindex $load 1}]]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::eco_dbu)}]
  set load_ff [expr {[llength $loads] * 4.0 + 1.2 * $length * $::wire_ff_per_um}]
  foreach {limit master} {50 sg13g2_buf_2 120 sg13g2_buf_4 250 sg13g2_buf_8} {
    if {$load_ff <= $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

# a buffer at the middle of its loads {x y iterm}, which move to its output net
proc drive_group {name input_net loads {place ""} {smallest sg13g2_buf_2}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  if {$place ne ""} {
    lassign $place x y
  }
  set master [buffer_for $loads $x $y]
  if {$master eq "sg13g2_buf_2"} {
    set master $smallest
  }
  set buffer [odb::dbInst_create $::eco_block [eco_master $master] $name]
  set suffix [expr {[$input_net getSigType] eq "CLOCK" ? "clock" : "net"}]
  set net [odb::dbNet_create $::eco_block ${name}_$suffix]
  $net setSigType [$input_net getSigType]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_center $buffer $x $y
  return [list $x $y [$buffer findITerm A]]
}

# a gated branch as the flow builds it: leaves of at most eight flops within
# 150 um, branch buffers of at most eight leaves within 600 um and a root buffer
# beside the gate
proc build_branch {prefix net x y} {
  set loads {}
  foreach iterm [input_loads $net] {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      utl::error FLW 981 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] is no flop clock pin"
    }
    lappend loads [concat [pin_point $iterm] [list $iterm]]
  }
  set leaves {}
  set index 0
  foreach group [split_loads $loads $::fanout_limit 150] {
    lappend leaves [drive_group ${prefix}_leaf_$index $net $group]
    incr index
  }
  set branches {}
  set index 0
  foreach group [split_loads $leaves $::fanout_limit 600] {
    lappend branches [drive_group ${prefix}_branch_$index $net $group]
    incr index
  }
  drive_group ${prefix}_root $net $branches [list $x $y] sg13g2_buf_4
  return [list [llength $leaves] [llength $branches]]
}

# legalization of new cells. every cell of the given places is locked meanwhile,
# and none may have moved afterwards
proc legalize {places} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved {}
  dict for {name place} $places {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    utl::error FLW 982 "eco: [llength $moved] fixed cells moved or removed: [lrange $moved 0 9]"
  }
}

proc cell_places {} {
  set places {}
  foreach inst [$::eco_block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_net_pins {} {
  set pins {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc changed_nets {pins_before} {
  set changed {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# placement estimates for the nets the change made or loaded, over the
# extracted parasitics of every other net
proc estimate_nets {nets} {
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne "" && [llength [$net getITerms]] > 1} {
      est::estimate_parasitic_net $sta_net
    }
  }
}

# timing

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc worst_slacks {} {
  set slacks {}
  foreach scene {slow fast} {
    dict set slacks $scene setup [sta::worst_slack -max -scene $scene]
    dict set slacks $scene hold [sta::worst_slack -min -scene $scene]
  }
  return $slacks
}

proc endpoint_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    dict set slacks $pin [list [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $slacks
}

# a delay cell before one load pin, placed at the pin
proc insert_delay {iterm name} {
  set net [$iterm getNet]
  set cell [odb::dbInst_create $::eco_block [eco_master $::delay_cell] $name]
  set output [odb::dbNet_create $::eco_block ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  place_center $cell {*}[pin_point $iterm]
  estimate_nets [list $net $output]
  return $cell
}

proc remove_delay {iterm cell} {
  set output [$iterm getNet]
  set net [[$cell findITerm A] getNet]
  $iterm disconnect
  $iterm connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  estimate_nets [list $net]
}

# delay cells before each endpoint whose hold slack is under its target, while
# its setup slack stays at the setup margin. a cell that would take setup under
# it is taken out again. insert_buffer is not used: after edits made in odb its
# parasitics guard stops (EST-0104) while the extracted parasitics are in use.
# returns the cells added
proc repair_hold_pins {targets setup_margin prefix} {
  set added {}
  dict for {pin target} $targets {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $object]
    set first [lindex [dict get [endpoint_slacks [list $pin]] $pin] 1]
    set count [llength $added]
    for {set step 0} {$step < 6} {incr step} {
      lassign [dict get [endpoint_slacks [list $pin]] $pin] setup hold
      if {$hold >= $target} {
        break
      }
      set cell [insert_delay $iterm ${prefix}_[llength $added]]
      lassign [dict get [endpoint_slacks [list $pin]] $pin] setup_after hold_after
      if {$setup_after < $setup_margin} {
        remove_delay $iterm $cell
        utl::warn FLW 984 [format "eco: %s keeps %.3f ns of hold, since a delay cell takes setup to %.3f ns" \
          $pin $hold $setup_after]
        break
      }
      lappend added $cell
    }
    if {[llength $added] > $count} {
      utl::info FLW 989 [format "eco: %s hold %.3f ns, %.3f ns with %d delay cells" \
        $pin $first [lindex [dict get [endpoint_slacks [list $pin]] $pin] 1] [expr {[llength $added] - $count}]]
    }
  }
  return $added
}

# new cells on the worst path to each endpoint under the setup margin take the
# next drive strength, a step at a time. start cells are never touched
proc repair_setup_pins {pins margin start_places} {
  set resized 0
  foreach pin $pins {
    for {set step 0} {$step < 4} {incr step} {
      set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0]
      if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $margin} {
        break
      }
      set changed 0
      foreach path_pin [[$path_end path] pins] {
        if {[get_property $path_pin direction] ne "output"} {
          continue
        }
        set inst [[sta::sta_to_db_pin $path_pin] getInst]
        if {[dict exists $start_places [$inst getName]] ||
            ![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
          continue
        }
        foreach larger {2 4 8 16} {
          set master [[ord::get_db] findMaster ${family}_$larger]
          if {$larger > $size && $master ne "NULL"} {
            $inst swapMaster $master
            estimate_nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
            incr changed
            incr resized
            break
          }
        }
      }
      if {$changed == 0} {
        utl::warn FLW 988 "eco: $pin misses the setup margin and has no new cell left to size up"
        break
      }
    }
  }
  return $resized
}

# detailed route of the nets without wires. the router can stop on a pin of an
# untouched net that it finds no access to (DRT-1231) or on a stored wire that
# it cannot read (DRT-1010). those nets lose their wires too and the route is
# run again, a few times at most
proc route_open_nets {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
    -output_maze $::env(OBJECTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
  if {[info exists ::env(DB_PROCESS_NODE)]} {
    lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
  }
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {-> name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} "$log\n$message"] {
      lappend names $name
    }
    foreach {-> pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$log\n$message"] {
      set iterm [$::eco_block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    set names [lsort -unique $names]
    if {$names eq {}} {
      utl::error FLW 985 "eco: detailed_route failed on no net it names: $message"
    }
    foreach name $names {
      set net [$::eco_block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 986 "eco: detailed route $attempt stopped, wires of [llength $names] more nets removed: $names"
  }
  utl::error FLW 987 "eco: detailed_route still fails after four attempts"
}

# extraction of a written database in a session of its own, since extract_parasitics
# rewrites every wire of the block it reads (flow/eco.tcl). the clock pins named
# get their slew at the typical corner there
proc extract_database {odb name {clock_pins {}}} {
  set spef $::env(OBJECTS_DIR)/$name.spef
  set slews $::env(REPORTS_DIR)/${name}_typical_slew.txt
  set script [open $::env(OBJECTS_DIR)/$name.tcl w]
  puts $script "read_db $odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  if {[llength $clock_pins] > 0} {
    foreach library $::env(TYP_LIB_FILES) {
      puts $script "read_liberty $library"
    }
    puts $script "read_sdc [file rootname $::env(ECO_START)].sdc"
    puts $script "set_propagated_clock \[all_clocks\]"
    puts $script "read_spef $spef"
    puts $script "set out \[open $slews w\]"
    puts $script "foreach pin [list $clock_pins] {"
    puts $script "  puts \$out \"\$pin \[get_property \[get_pins \$pin\] slew_max\]\""
    puts $script "}"
    puts $script "close \$out"
  }
  close $script
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(OBJECTS_DIR)/$name.tcl >@ stdout 2>@ stderr
  rc_read_spef $spef
  # the resizer takes parasitics read from a SPEF only with its source set to
  # detailed routing. set through the estimator, which also readies it for the
  # estimates of single nets (est::estimate_parasitic_net crashed without)
  est::estimate_parasitics_cmd detailed_routing ""
  if {[llength $clock_pins] > 0} {
    set file [open $slews]
    set text [read $file]
    close $file
    return $text
  }
  return ""
}

# clock arrival of some registers against the mean of the other registers of
# core_clk, at one corner
proc clock_offsets {names corner} {
  lassign [::clock_arrival::measure core_clk] clock pins means
  set own {}
  set others {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    set name [plain [get_full_name [$pin instance]]]
    if {$name in $names} {
      dict set own $name $time
    } else {
      lappend others $time
    }
  }
  set sorted [lsort -real $others]
  return [list [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] \
    [lindex $sorted [expr {int(0.85 * [llength $sorted])}]] $own]
}

proc step_done {label} {
  set now [clock seconds]
  utl::info FLW 990 "eco: $label took [expr {$now - $::step_start}] s"
  set ::step_start $now
}
set ::step_start [clock seconds]
