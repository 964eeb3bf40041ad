# the tree builder balances the gates and stand-ins as if they were flops, so a
# branch that is faster than most (few loads, short wires) reaches its registers
# early. buffers go between such a branch buffer and its root, where they stop with
# the gate, until its registers' mean arrival at the slow corner is within half a
# buffer of the clock's 85th percentile before the first round. a buffer is taken as
# 80 ps until a round has measured it

set balance_block [ord::get_db_block]
set balance_buffer [[ord::get_db] findMaster sg13g2_buf_1]

# the branch buffer above a register, from the names that flow/clock_branches.tcl gives
proc branch_of {pin} {
  set net [sta::get_full_name [lindex [get_nets -of_objects $pin] 0]]
  if {![regexp {^(.*_(?:gate|free)_[0-9]+_leaf_[0-9]+)_clock$} $net -> leaf]} {
    return ""
  }
  set branch [[[[ord::get_db_block] findInst $leaf] findITerm A] getNet]
  return [string range [$branch getName] 0 end-6]
}

proc branch_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  set all {}
  dict for {pin corners} $pins {
    set prefix [branch_of $pin]
    if {$prefix eq "" || ![dict exists $corners slow]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict lappend times $prefix $time
    lappend all $time
  }
  set all [lsort -real $all]
  set late [lindex $all [expr {int(0.85 * [llength $all])}]]
  return [list $late [dict map {prefix values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]]
}

set stage_delay 0.08
set balance_buffers 0
foreach clock {core_clk cfg_clk} {
  set delayed {}
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [branch_means $clock] percentile means
    if {$round == 1} {
      set late $percentile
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
    dict for {prefix mean} $means {
      set count [expr {int(round(($late - $mean) / $stage_delay))}]
      if {$count <= 0} {
        continue
      }
      set input [[[ord::get_db_block] findInst $prefix] findITerm A]
      set net [$input getNet]
      lassign [[$input getInst] getLocation] x y
      $input disconnect
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $balance_block $balance_buffer ${prefix}_delay_${round}_$index]
        set output [odb::dbNet_create $balance_block ${prefix}_delay_${round}_${index}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
      }
      $input connect $net
      dict set delayed $prefix $count
      incr balance_buffers $count
    }
    utl::info FLW 941 [format "%s round %d: 85th percentile %.3f ns, %d branches delayed, buffer %.3f ns" \
      $clock $round $percentile [dict size $delayed] $stage_delay]
    if {[dict size $delayed] == 0} {
      break
    }
  }
}
utl::info FLW 942 "$balance_buffers buffers ahead of early branches"
