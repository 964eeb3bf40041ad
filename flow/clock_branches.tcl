# every register is clocked through four stages below the top tree: its clock gate,
# or a buffer standing in for one where the registers have no enable, a root buffer
# beside it, branch buffers of at most eight leaves and leaf buffers of at most eight
# flops. the tree builder is then left with the gates and stand-ins to balance

set ::branch_block [ord::get_db_block]
set ::branch_dbu [$::branch_block getDbUnitsPerMicron]
set ::branch_fanout $::env(CTS_CLUSTER_SIZE)
set ::wire_ff_per_um 0.17
set ::gate_cell sg13g2_slgcp_1

proc branch_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# groups of at most size loads and at most span um across, split at right angles to
# the wider side. a set wider than the span is cut at its widest gap, so that a group
# never joins two clusters far apart, and any other set is cut into groups of equal
# size, so that no leaf is left with one or two loads
proc split_loads {loads size span} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {max($width, $height) > $span * $::branch_dbu}]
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

# the smallest buffer that drives the group's pins and its estimated wire, from the
# driver's own place
proc branch_buffer_for {loads x y} {
  set xs [concat $x [lmap load $loads {lindex $load 0}]]
  set ys [concat $y [lmap load $loads {lindex $load 1}]]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::branch_dbu)}]
  set load_ff [expr {[llength $loads] * 4.0 + 1.2 * $length * $::wire_ff_per_um}]
  foreach {limit master} {50 sg13g2_buf_2 120 sg13g2_buf_4 250 sg13g2_buf_8} {
    if {$load_ff <= $limit} {
      return $master
    }
  }
  return sg13g2_buf_16
}

# a buffer at the centre of its loads, which move to its output net
proc drive_group {name input_net loads {place ""} {smallest sg13g2_buf_2}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
  if {$place ne ""} {
    lassign $place x y
  }
  set master [branch_buffer_for $loads $x $y]
  if {$master eq "sg13g2_buf_2"} {
    set master $smallest
  }
  set buffer [odb::dbInst_create $::branch_block [branch_master $master] $name]
  set net [odb::dbNet_create $::branch_block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# leaves of at most eight flops within 150 um and branch buffers of at most eight
# leaves within 600 um, driven by one buffer beside the gate, so that the gate sees
# the same small load on every branch
proc build_branch {prefix net x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] getName] eq $::gate_cell} {
      utl::error FLW 943 "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] is no flop clock pin"
    }
    lappend loads [concat [pin_point $iterm] [list $iterm]]
  }
  set leaves {}
  set index 0
  foreach group [split_loads $loads $::branch_fanout 150] {
    lappend leaves [drive_group ${prefix}_leaf_$index $net $group]
    incr index
  }
  set branches {}
  set index 0
  foreach group [split_loads $leaves $::branch_fanout 600] {
    lappend branches [drive_group ${prefix}_branch_$index $net $group]
    incr index
  }
  if {[llength $branches] > $::branch_fanout} {
    utl::error FLW 944 "[llength $branches] branches under [$net getName], more than $::branch_fanout"
  }
  drive_group ${prefix}_root $net $branches [list $x $y] sg13g2_buf_4
  return [llength $loads]
}

# gated registers
set gates 0
set gated 0
foreach inst [$::branch_block getInsts] {
  if {[[$inst getMaster] getName] ne $::gate_cell} {
    continue
  }
  lassign [$inst getLocation] x y
  incr gated [build_branch clock_gate_$gates [[$inst findITerm GCLK] getNet] $x $y]
  incr gates
}

# free registers of each clock, behind a buffer that stands in for a gate
set free 0
foreach clock {core_clk cfg_clk} {
  set port_net [[$::branch_block findBTerm $clock] getNet]
  set registers {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getName] ne $::gate_cell && ![$master isBlock]} {
      lappend registers [concat [pin_point $iterm] [list $iterm]]
    }
  }
  set index 0
  foreach group [split_loads $registers [expr {$::branch_fanout * $::branch_fanout}] 600] {
    lassign [drive_group ${clock}_free_$index $port_net $group] x y iterm
    [$iterm getInst] swapMaster [branch_master sg13g2_buf_2]
    build_branch ${clock}_free_$index [[[$iterm getInst] findITerm X] getNet] $x $y
    incr index
  }
  incr free [llength $registers]
}
utl::info FLW 940 "clock branches: $gated registers behind $gates gates, $free free registers"
