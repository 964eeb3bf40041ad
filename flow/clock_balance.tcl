# the tree builder balances the gates and stand-ins as if they were flops, so a
# branch that is faster than most (few loads, short wires) reaches its registers
# early. buffers go between such a branch buffer and its root, where they stop with
# the gate. after the tree (placement parasitics) a branch is delayed until its
# registers' mean arrival at the slow corner is within half a buffer of the clock's
# 85th percentile before the first round. at global route the same branches are
# balanced again on the router's parasitics, towards the median, and a branch that
# has become late gives back buffers of the first balance. a buffer is taken as
# 80 ps until a round has measured it

set ::balance_buffer [[ord::get_db] findMaster sg13g2_buf_1]

# the branch buffer above a register, from the names that flow/clock_branches.tcl gives
proc branch_of {pin} {
  set net [sta::get_full_name [lindex [get_nets -of_objects $pin] 0]]
  if {![regexp {^(.*_(?:gate|free)_[0-9]+_leaf_[0-9]+)_clock$} $net -> leaf]} {
    return ""
  }
  set branch [[[[ord::get_db_block] findInst $leaf] findITerm A] getNet]
  return [string range [$branch getName] 0 end-6]
}

proc branch_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    set prefix [branch_of $pin]
    if {$prefix eq "" || ![dict exists $corners $corner]} {
      continue
    }
    dict lappend times $prefix [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $times
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]]
}

proc deviation {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + ($value - $mean) ** 2}]
  }
  return [expr {sqrt($sum / [llength $values])}]
}

# registers' arrival spread and that of the branch means, at both corners
proc branch_spread {clock label} {
  foreach corner {slow fast} {
    set times [branch_arrivals $clock $corner]
    set all [concat {*}[dict values $times]]
    set means [lmap values [dict values $times] {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    utl::info FLW 945 [format "%s %s %s: %d registers, arrivals %.3f to %.3f ns, 5%% to 95%% %.3f ns, deviation %.3f ns; %d branch means, deviation %.3f ns" \
      $clock $label $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[percentile $all 0.95] - [percentile $all 0.05]}] [deviation $all] [llength $means] [deviation $means]]
  }
}

proc add_delay {prefix tag count} {
  set block [ord::get_db_block]
  set input [[$block findInst $prefix] findITerm A]
  set net [$input getNet]
  lassign [[$input getInst] getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::balance_buffer ${prefix}_delay_${tag}_$index]
    set output [odb::dbNet_create $block ${prefix}_delay_${tag}_${index}_clock]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
}

# takes out up to count of the delay buffers right above a branch buffer
proc remove_delay {prefix count} {
  set block [ord::get_db_block]
  set input [[$block findInst $prefix] findITerm A]
  set removed 0
  while {$removed < $count} {
    set net [$input getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL" || $output eq ""} {
      break
    }
    set driver [$output getInst]
    if {![string match ${prefix}_delay_* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# parasitics is placement or global_routing. at global route every round is an
# incremental route, so that the next round reads the new buffers' wires
proc balance_branches {parasitics} {
  set routed [expr {$parasitics eq "global_routing"}]
  set fraction [expr {$routed ? 0.5 : 0.85}]
  set tag [expr {$routed ? "route" : ""}]
  set stage_delay 0.08
  set added 0
  set removed 0
  foreach clock {core_clk cfg_clk} {
    set delayed {}
    for {set round 1} {$round <= 3} {incr round} {
      estimate_parasitics -$parasitics
      set times [branch_arrivals $clock slow]
      set means [dict map {prefix values} $times {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
      }]
      set percentile [percentile [concat {*}[dict values $times]] $fraction]
      if {$round == 1} {
        set late $percentile
        branch_spread $clock before
      }
      if {[dict size $delayed] > 0} {
        set measured {}
        dict for {prefix count} $delayed {
          lappend measured [expr {([dict get $means $prefix] - [dict get $previous $prefix]) / $count}]
        }
        set stage_delay [expr {max(0.03, [tcl::mathop::+ {*}$measured] / [llength $measured])}]
      }
      set previous $means
      set delayed {}
      if {$routed} {
        global_route -start_incremental
      }
      dict for {prefix mean} $means {
        set count [expr {int(round(($late - $mean) / $stage_delay))}]
        if {$count > 0} {
          add_delay $prefix $tag$round $count
          dict set delayed $prefix $count
          incr added $count
        } elseif {$count < 0 && $routed} {
          set count [remove_delay $prefix [expr {-$count}]]
          if {$count > 0} {
            dict set delayed $prefix [expr {-$count}]
            incr removed $count
          }
        }
      }
      if {$routed} {
        detailed_placement
        global_route -end_incremental
      }
      utl::info FLW 941 [format "%s round %d: %.0fth percentile %.3f ns, target %.3f ns, %d branches changed, buffer %.3f ns" \
        $clock $round [expr {100 * $fraction}] $percentile $late [dict size $delayed] $stage_delay]
      if {[dict size $delayed] == 0} {
        break
      }
    }
    estimate_parasitics -$parasitics
    branch_spread $clock after
  }

  # the edits above leave nets in the estimator's list of stale parasitics, which
  # only a placement estimate empties, and repair then stops with EST-0104
  if {$routed} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  utl::info FLW 942 "$added buffers ahead of early branches, $removed taken from late ones"
}
