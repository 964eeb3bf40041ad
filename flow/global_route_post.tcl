# branch balance on the router's parasitics

# the branches were balanced on placement parasitics after the tree, and the
# router's wires move them apart again, most at the fast corner's hold
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
set_propagated_clock [all_clocks]
balance_branches global_routing

# fanout limit

# timing repair at global route can leave nets over the library's fanout of 8,
# and the tree builder leaves a few clock buffers over it on small gated nets.
# data nets go back to repair_design, and each clock buffer over the limit is
# copied beside its loads, sorted west to east, in groups of at most 8
global_route -start_incremental
set_max_fanout 8 [current_design]
repair_design_helper

set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8 || $driver eq "" || ![[sta::find_liberty_cell [[$driver getMaster] getName]] is_buffer]} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set input_net [[$driver findITerm A] getNet]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$group]
    set copy_net [odb::dbNet_create $block [$net getName]_split$group]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach member $members {
      lassign $member load_x load_y iterm
      incr x $load_x
      incr y $load_y
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr split
  }
}
utl::info FLW 940 "$split clock buffers added for the fanout limit"

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout.rpt

# the new buffers slow a few paths and the copies move clock arrivals, so setup
# and hold are repaired again
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout_hold.rpt

stage_margin_clear
estimate_parasitics -global_routing
report_check_types -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
