set ::clone_limit 24
if {[info exists ::env(FANOUT_LIMIT)]} {
  set ::clone_limit $::env(FANOUT_LIMIT)
}

# standalone, the design is read here; as a placement hook it is already loaded
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  foreach file [list $::env(ODB) $::env(SDC)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $::env(ODB)
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set output_odb $::env(OUTPUT_ODB)
  set record $::env(CLONE_RECORD)
} elseif {[info exists ::env(CLONE_RECORD)]} {
  set record $::env(CLONE_RECORD)
} else {
  set record $::env(REPORTS_DIR)/clone_record.csv
}
estimate_parasitics -placement
set ::clone_block [ord::get_db_block]
report_worst_slack -max
report_tns

proc is_repeater {master} {
  set name [$master getName]
  if {![info exists ::repeater_kind($name)]} {
    set cell [sta::find_liberty_cell $name]
    set ::repeater_kind($name) 0
    if {$cell ne "NULL" && [$cell is_buffer]} {
      set ::repeater_kind($name) buffer
    } elseif {$cell ne "NULL" && [$cell is_inverter]} {
      set ::repeater_kind($name) inverter
    }
  }
  return $::repeater_kind($name)
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# loads behind a net through buffers and inverters, as {iterm parity} pairs, and the repeaters passed
proc tree {net parity} {
  set loads {}
  set repeaters {}
  if {[llength [$net getBTerms]] > 0} {
    lappend loads [list port $parity]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [is_repeater [$inst getMaster]]
    if {$kind eq "0"} {
      lappend loads [list $iterm $parity]
      continue
    }
    lappend repeaters $inst
    set next [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    foreach output [output_nets $inst] {
      lassign [tree $output $next] more passed
      lappend loads {*}$more
      lappend repeaters {*}$passed
    }
  }
  return [list $loads $repeaters]
}

proc register_loads {inst} {
  set count 0
  foreach net [output_nets $inst] {
    incr count [llength [lindex [tree $net 0] 0]]
  }
  return $count
}

proc worst_slack {insts pin} {
  set worst ""
  foreach inst $insts {
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# split points {x y ...} into count groups by halving along the wider side
proc split_groups {points count capacity} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_count [expr {$count / 2}]
  set size [expr {[llength $points] * $first_count / $count}]
  set size [expr {min($size, $first_count * $capacity)}]
  set size [expr {max($size, [llength $points] - ($count - $first_count) * $capacity)}]
  return [concat \
    [split_groups [lrange $points 0 [expr {$size - 1}]] $first_count $capacity] \
    [split_groups [lrange $points $size end] [expr {$count - $first_count}] $capacity]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc registers {} {
  set found {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# slack of every register before any edit
set start {}
foreach inst [registers] {
  dict set start [$inst getName] [list [worst_slack [list $inst] Q] [worst_slack [list $inst] D]]
}

# a clone adds a load to whatever drives its D, so that driver can go over in the next round
set entries {}
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach inst [registers] {
    if {[register_loads $inst] > $::clone_limit} {
      lappend candidates $inst
    }
  }
  puts "clone: round $round, [llength $candidates] registers over $::clone_limit loads"
  if {[llength $candidates] == 0} {
    break
  }

  foreach inst $candidates {
    set name [$inst getName]
    set master [$inst getMaster]
    set q [$inst findITerm Q]
    set q_net [$q getNet]
    if {[llength [output_nets $inst]] != 1} {
      error "$name drives more than its Q output"
    }
    set loads_before [register_loads $inst]
    if {[dict exists $start $name]} {
      lassign [dict get $start $name] slack_before d_slack_before
    } else {
      set slack_before [worst_slack [list $inst] Q]
      set d_slack_before [worst_slack [list $inst] D]
    }

    lassign [tree $q_net 0] loads repeaters

    # an unstitched scan input loops to its own Q, directly or through a buffer that
    # repair added, and every copy keeps that loop as one of its loads
    set scan_input [$inst findITerm SCD]
    set own_scan 0
    foreach load $loads {
      if {[lindex $load 0] eq $scan_input} {
        set own_scan 1
      }
    }
    set capacity [expr {$::clone_limit - $own_scan}]
    if {$capacity < 1} {
      error "a limit of $::clone_limit leaves no room for the loads of $name"
    }
    set points {}
    foreach load $loads {
      lassign $load iterm parity
      if {$iterm eq "port"} {
        error "$name drives a port through its load tree"
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        error "$name drives a clock pin"
      }
      if {$own_scan && $iterm eq $scan_input} {
        continue
      }
      lappend points [list {*}[load_location $iterm] $iterm $parity]
    }

    # the old tree goes, and the flow's repair buffers each copy again
    set inverter_master ""
    foreach repeater $repeaters {
      if {[is_repeater [$repeater getMaster]] eq "inverter" && $inverter_master eq ""} {
        set inverter_master [$repeater getMaster]
      }
    }
    foreach point $points {
      [lindex $point 2] disconnect
    }
    foreach repeater $repeaters {
      foreach net [output_nets $repeater] {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $repeater
    }
    if {$own_scan} {
      $scan_input connect $q_net
    }

    set count [expr {([llength $points] + $capacity - 1) / $capacity}]
    set groups [split_groups $points $count $capacity]

    # the original keeps the group nearest to it
    lassign [$inst getLocation] home_x home_y
    set nearest 0
    set best ""
    for {set index 0} {$index < $count} {incr index} {
      lassign [centroid [lindex $groups $index]] x y
      set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }

    set copies [list $inst]
    set clone_number 0
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $groups $index]
      if {$index == $nearest} {
        set copy $inst
        set copy_net $q_net
      } else {
        incr clone_number
        set copy [odb::dbInst_create $::clone_block $master ${name}_clone$clone_number]
        set copy_net [odb::dbNet_create $::clone_block ${name}_clone${clone_number}_q]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set copy_iterm [$copy findITerm $pin]
          if {$pin eq "Q"} {
            $copy_iterm connect $copy_net
          } elseif {$own_scan && $pin eq "SCD"} {
            $copy_iterm connect $copy_net
          } elseif {[$iterm getNet] ne "NULL"} {
            $copy_iterm connect [$iterm getNet]
          }
        }
        $copy setLocation {*}[centroid $group]
        $copy setPlacementStatus PLACED
        lappend copies $copy
      }

      # inverted loads get their own inverter beside them
      set inverted [lsearch -all -inline -index 3 $group 1]
      if {[llength $inverted] > 0} {
        set inverter [odb::dbInst_create $::clone_block $inverter_master [$copy getName]_inverter]
        set inverter_net [odb::dbNet_create $::clone_block [$copy getName]_inverted]
        foreach iterm [$inverter getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $copy_net
          } elseif {[$iterm isOutputSignal]} {
            $iterm connect $inverter_net
          }
        }
        $inverter setLocation {*}[centroid $inverted]
        $inverter setPlacementStatus PLACED
      }
      foreach point $group {
        lassign $point x y iterm parity
        $iterm connect [expr {$parity ? $inverter_net : $copy_net}]
      }
    }
    lappend entries [list $name $round $copies $loads_before $slack_before $d_slack_before]
  }
}

# buffering, legal placement and timing of the copies
# the edits leave the estimated parasitics stale, and repair_design stops on that (EST-0104)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

file mkdir [file dirname $record]
set csv [open $record w]
puts $csv "register,round,clones,fanout_before,fanout_after,slack_before_ns,slack_after_ns,d_slack_before_ns,d_slack_after_ns"
set rows {}
foreach entry $entries {
  lassign $entry name round copies loads_before slack_before d_slack_before
  set loads_after [tcl::mathfunc::max {*}[lmap copy $copies {register_loads $copy}]]
  set row [list [string map {\\ {}} $name] $round [expr {[llength $copies] - 1}] $loads_before $loads_after \
    [format %.3f $slack_before] [format %.3f [worst_slack $copies Q]] \
    [format %.3f $d_slack_before] [format %.3f [worst_slack $copies D]]]
  puts $csv [join $row ,]
  lappend rows $row
}
close $csv

# the same record as a table for the run notes
set headings {Register Round Clones {Fanout before} {Fanout after} {Slack before (ns)} {Slack after (ns)}
  {D slack before (ns)} {D slack after (ns)}}
set widths [lmap heading $headings {string length $heading}]
foreach row $rows {
  set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set rst [open [file rootname $record].rst w]
puts $rst $rule
puts $rst [string trimright [join [lmap width $widths field $headings {format %-${width}s $field}] "  "]]
puts $rst $rule
foreach row $rows {
  puts $rst [string trimright [join [lmap width $widths field $row {format %-${width}s $field}] "  "]]
}
puts $rst $rule
close $rst

set clones 0
foreach row $rows {
  incr clones [lindex $row 2]
}
puts "clone: [llength $rows] registers, $clones clones, record in $record"
report_worst_slack -max
report_tns

if {$standalone} {
  write_db $output_odb
}
set still_over 0
foreach inst [registers] {
  if {[register_loads $inst] > $::clone_limit} {
    incr still_over
  }
}
if {$still_over > 0} {
  error "clone: $still_over registers still drive more than $::clone_limit loads"
}
