set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
set core_chains 7
set band_height [expr {15.0 * $::scan_dbu}]

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through points {x y inst} in bands of y, going north or south
proc serpentine {points direction band_height} {
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int([lindex $point 1] / $band_height)}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set band [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

# up the west half of a group and down the east half, so both ends lie to the south
proc chain_order {points band_height} {
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [serpentine [lrange $points 0 [expr {$half - 1}]] north $band_height]
  set east [serpentine [lrange $points $half end] south $band_height]
  return [concat $west $east]
}

# scan flops by clock
set flops {}
foreach clock {core_clk cfg_clk} {
  set points {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $flops $name]} {
      utl::error FLW 920 "$name is clocked by both core_clk and cfg_clk"
    }
    dict set flops $name $clock
    lappend points [list {*}[flop_location $inst] $inst]
  }
  set clock_points($clock) $points
}
foreach inst [$::scan_block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $flops [$inst getName]]} {
    utl::error FLW 921 "scan flop [$inst getName] has no clock"
  }
}

# seven core_clk chains in slices of equal count from west to east, one on cfg_clk
set points [lsort -integer -index 0 $clock_points(core_clk)]
set count [llength $points]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [chain_order [lrange $points $first $last] $band_height]]
}
lappend chains [list cfg_clk [chain_order $clock_points(cfg_clk) $band_height]]

# a chain must not end on a synchronizer's first stage, because the crossing
# check then sees scan_out as a second foreign fanout of that stage
set checked {}
foreach entry $chains {
  lassign $entry clock order
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *first_stage* [[lindex $order $end 2] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }
  lappend checked [list $clock $order]
}
set chains $checked

# the scan ports keep their places in the pin table, so each chain joins its own pair
proc pin_x {name} {
  set box [lindex [[lindex [[$::scan_block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# port buffers, placed at the pins and legalized below
proc port_buffer {name x inside_net input} {
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $::scan_block $master [string map {[ _ ] {}} $name]_buffer]
  set core [$::scan_block getCoreArea]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  set port_net [[$::scan_block findBTerm $name] getNet]
  if {$input} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm X] connect $port_net
  }
}

# stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "chain clock position instance"
set chain 0
foreach entry $chains {
  lassign $entry clock order
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_x [pin_x $in_name]
  set out_x [pin_x $out_name]

  # the tie that held scan_out low goes, and its net now carries the chain
  set out_net [[$::scan_block findBTerm $out_name] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      utl::error FLW 923 "$out_name is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  set previous [odb::dbNet_create $::scan_block scan_in_${chain}_buffered]
  port_buffer $in_name $in_x $previous 1
  set position 0
  foreach point $order {
    set inst [lindex $point 2]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::scan_block "[$inst getName]_scan_q"]
      $q connect $previous
    }
    puts $chain_file "$chain $clock $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  port_buffer $out_name $out_x $previous 0

  utl::info FLW 924 "chain $chain on $clock: $position flops, $in_name at [expr {$in_x / double($::scan_dbu)}] um, $out_name at [expr {$out_x / double($::scan_dbu)}] um"
  incr chain
}
close $chain_file

detailed_placement
check_placement
