# engineering change of release 1.2 on the routed database of release 1.1, written
# as 6_1_fill.odb of its own flow variant for the stock finish stage
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc \
  $::env(RESULTS_DIR)/scan_chains.txt
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(ECO_START)
read_db $start
read_sdc [file rootname $start].sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] procs.tcl]
set block $::eco_block

# start

extract_database $start eco_start
set slacks_before [worst_slacks]
utl::info FLW 991 "eco: start [dict get $slacks_before slow setup] ns setup (slow), [dict get $slacks_before fast hold] ns hold (fast)"

package require json
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# fill gives way to the new cells. its cells are put back afterwards wherever
# they are still free
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set start_places [cell_places]
set start_pins [signal_net_pins]
global_route -start_incremental
step_done start

# new cells and nets

# registers become scan flops, and their scan enable comes from the tree that
# drives the scan enable of a register of the same module
set module [lindex [split [plain [dict get [lindex [dict get $patch registers] 0] name]] .] 0]
set neighbour ""
foreach inst [$block getInsts] {
  if {[string match $module.* [$inst getName]] && [[$inst getMaster] getName] eq $::env(SCAN_FLOP)} {
    set neighbour $inst
    break
  }
}
if {$neighbour eq ""} {
  utl::error FLW 993 "eco: no scan flop in $module"
}
set scan_enable [[$neighbour findITerm SCE] getNet]
while {[set driver [net_driver $scan_enable]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
  set scan_enable [[$driver findITerm A] getNet]
}

set created {}
set new_nets {}
set deferred {}
foreach {kind list} {logic cells register registers gate clock_gates} {
  if {![dict exists $patch $list]} {
    continue
  }
  foreach entry [dict get $patch $list] {
    set name [escaped [dict get $entry name]]
    set master [dict get $entry master]
    if {$kind eq "register"} {
      set master $::env(SCAN_FLOP)
    }
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 994 "eco: $name is already a cell of the start"
    }
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    dict set created $name $kind
    if {$kind eq "register"} {
      lappend deferred [list [$inst findITerm SCE] start $scan_enable]
    }
    dict for {pin reference} [dict get $entry pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![regexp {^(new|start|clock):(.+)$} $reference -> source net_name]} {
        utl::error FLW 995 "eco: $name/$pin $reference"
      }
      if {$source eq "new"} {
        set net [$block findNet [escaped $net_name]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [escaped $net_name]]
          lappend new_nets $net
        } elseif {$net ni $new_nets} {
          utl::error FLW 996 "eco: new net $net_name is a net of the start"
        }
        $iterm connect $net
        if {$kind eq "gate" && $pin eq "GCLK"} {
          $net setSigType CLOCK
        }
      } elseif {$source eq "start"} {
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          utl::error FLW 997 "eco: $name/$pin: no net $net_name in the start"
        }
        lappend deferred [list $iterm start $net]
      } else {
        lappend deferred [list $iterm clock $net_name]
      }
    }
  }
}

set rewired {}
foreach rewire [dict get $patch rewire] {
  set inst [find_inst [dict get $rewire inst]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [dict get $rewire pin]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
      [plain [[$iterm getNet] getName]] ne [plain [dict get $rewire from]]} {
    utl::error FLW 998 "eco: rewire [dict get $rewire inst]/[dict get $rewire pin] is not on [dict get $rewire from]"
  }
  regexp {^(new|start):(.+)$} [dict get $rewire to] -> source net_name
  set net [expr {$source eq "new" ? [$block findNet [escaped $net_name]] : [find_net $net_name]}]
  if {$net eq "NULL"} {
    utl::error FLW 999 "eco: rewire to [dict get $rewire to], which no cell drives"
  }
  $iterm disconnect
  $iterm connect $net
  lappend rewired $iterm
}

# supplies of the new cells
global_connect
dict for {name kind} $created {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1021 "eco: $name/[[$iterm getMTerm] getName] on no supply net"
    }
  }
}
utl::info FLW 1000 "eco: [dict size $created] cells, [llength $new_nets] nets and [llength $rewired] rewired pins from the patch"
step_done netlist

# first places

# each new cell goes to the weighted mean of the pins it connects to: pins of
# start cells, ports, and the places of other new cells. clock, scan enable and
# reset trees are left out, since they are tapped where the cells land
set local_nets {}
set gate_clocks {}
foreach entry $deferred {
  lassign $entry iterm source net
  if {$source eq "clock"} {
    lappend gate_clocks [list $iterm $net]
  } elseif {[tree_load_count $net] <= 2 * $::fanout_limit} {
    dict lappend local_nets [[$iterm getInst] getName] $net
  }
}
set links {}
dict for {name kind} $created {
  set inst [$block findInst $name]
  set nets [expr {[dict exists $local_nets $name] ? [dict get $local_nets $name] : {}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] ni {POWER GROUND CLOCK} || $kind eq "gate")} {
      lappend nets $net
    }
  }
  set entries {}
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      set other [[$iterm getInst] getName]
      if {$other eq $name} {
        continue
      }
      if {[dict exists $created $other]} {
        lappend entries [list [$net getName] cell $other]
      } else {
        lappend entries [list [$net getName] point [pin_point $iterm]]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend entries [list [$net getName] point [list $x $y]]
    }
  }
  dict set links $name $entries
}
dict for {name point} [solve_places $links {}] {
  place_center [$block findInst $name] {*}$point
}

# the nets of paths that miss the setup margin at these places weigh more, in
# proportion to the miss, and the cells are placed again, three times. the start
# pins and the gates' clocks are joined directly for these estimates only
foreach entry $deferred {
  lassign $entry iterm source net
  if {$source eq "start"} {
    $iterm connect $net
  }
}
set period [get_property [get_clocks [lindex $gate_clocks 0 1]] period]
set weights {}
for {set round 1} {$round <= 3} {incr round} {
  foreach entry $gate_clocks {
    join_gate_clock [lindex $entry 0] $created
  }
  estimate_nets [changed_nets $start_pins]
  set worst 0.0
  dict for {name kind} $created {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D GATE}} {
        continue
      }
      set path_end [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay max] 0]
      if {$path_end eq ""} {
        continue
      }
      set miss [expr {$::env(FLOW_SETUP_MARGIN) - [sta::time_sta_ui [$path_end slack]]}]
      if {$miss <= 0} {
        continue
      }
      set worst [expr {max($worst, $miss)}]
      foreach path_pin [[$path_end path] pins] {
        set db_pin [sta::sta_to_db_pin $path_pin]
        if {[get_property $path_pin direction] ne "output" || $db_pin eq "NULL"} {
          continue
        }
        set net [[$db_pin getNet] getName]
        if {[[$db_pin getNet] getSigType] ne "CLOCK"} {
          dict set weights $net [expr {([dict exists $weights $net] ? [dict get $weights $net] : 1.0) + 4.0 * $miss / $period}]
        }
      }
    }
  }
  utl::info FLW 1020 [format "eco: places round %d, worst miss of the setup margin %.3f ns, %d nets weighted" \
    $round $worst [dict size $weights]]
  dict for {name point} [solve_places $links $weights] {
    place_center [$block findInst $name] {*}$point
  }
}
foreach entry $deferred {
  [lindex $entry 0] disconnect
}
step_done "first places"

# taps on the start's trees

# loads on a start net join the nearest net of its buffer tree that has room
# for them, within 40 um where the tree is large, or else a new buffer among them
# that such a net drives
set tree_loads {}
foreach entry $deferred {
  lassign $entry iterm source net
  if {$source eq "start"} {
    dict lappend tree_loads $net [concat [pin_point $iterm] [list $iterm]]
  }
}
set taps 0
set joined 0
dict for {net loads} $tree_loads {
  set members [lmap member [tree_nets $net] {
    expr {[$member getSigType] eq "CLOCK" ? [continue] : $member}
  }]
  set reach [expr {[tree_load_count $net] <= 2 * $::fanout_limit ? 1e12 : 40 * $::eco_dbu}]
  foreach group [split_loads $loads $::fanout_limit 100] {
    set middle [centroid [lmap load $group {lrange $load 0 1}]]
    set candidates {}
    foreach member $members {
      set room [expr {$::fanout_limit - [llength [input_loads $member]]}]
      if {$room > 0} {
        set near [tcl::mathfunc::min {*}[lmap point [net_points $member] {distance $point $middle}]]
        lappend candidates [list $near $room $member]
      }
    }
    if {[llength $candidates] == 0} {
      utl::error FLW 1002 "eco: no net of the tree of [$net getName] has room for another load"
    }
    set candidates [lsort -real -index 0 $candidates]
    set direct ""
    foreach candidate $candidates {
      lassign $candidate near room member
      if {$near > $reach} {
        break
      }
      if {$room >= [llength $group]} {
        set direct $member
        break
      }
    }
    if {$direct ne ""} {
      foreach load $group {
        [lindex $load 2] connect $direct
      }
      incr joined [llength $group]
    } else {
      drive_group eco_well_count_tap_$taps [lindex $candidates 0 2] $group
      incr taps
    }
  }
}
utl::info FLW 1003 "eco: $joined loads joined start nets, $taps tap buffers"

foreach entry $gate_clocks {
  lassign [join_gate_clock [lindex $entry 0] $created] near neighbour tree_net
  utl::info FLW 1005 "eco: [[[lindex $entry 0] getInst] getName] on [$tree_net getName], the tree net of [$neighbour getName] ([um $near] um away)"
}

# gated branches

set last_gate -1
foreach inst [$block getInsts] {
  if {[regexp {^clock_gate_([0-9]+)_root$} [$inst getName] -> index] && $index > $last_gate} {
    set last_gate $index
  }
}
set branch_prefixes {}
set gated_registers {}
dict for {name kind} $created {
  if {$kind ne "gate"} {
    continue
  }
  set gate [$block findInst $name]
  set prefix clock_gate_[incr last_gate]
  set gated_clock [[$gate findITerm GCLK] getNet]
  dict set gated_registers $prefix [lmap iterm [input_loads $gated_clock] {plain [[$iterm getInst] getName]}]
  lassign [build_branch $prefix $gated_clock {*}[inst_center $gate]] leaves branches
  dict set branch_prefixes $prefix $branches
  utl::info FLW 1006 "eco: $name drives $prefix with $leaves leaves under $branches branch buffers"
}

# new nets over the fanout limit
set fanout_buffers 0
foreach net $new_nets {
  while {[$net getSigType] ne "CLOCK" && [llength [input_loads $net]] > $::fanout_limit} {
    set loads [lmap iterm [input_loads $net] {concat [pin_point $iterm] [list $iterm]}]
    foreach group [split_loads $loads $::fanout_limit 150] {
      drive_group eco_well_count_fanout_$fanout_buffers $net $group
      incr fanout_buffers
    }
  }
}
utl::info FLW 1007 "eco: $fanout_buffers buffers for the fanout limit on new nets"

legalize $start_places
step_done "places and branches"

# scan chain

# the new flops go into the core_clk chain that passes nearest them, between two
# consecutive flops, in the order of their places
set registers [dict keys [dict filter $created value register]]
set register_points [lmap name $registers {inst_center [$block findInst $name]}]
set middle [centroid $register_points]
set clock_name [lindex [lmap entry $gate_clocks {lindex $entry 1}] 0]
set chains {}
set chain_clocks {}
set file [open [file dirname $start]/scan_chains.txt]
gets $file
while {[gets $file line] >= 0} {
  lassign $line chain clock position name
  dict lappend chains $chain $name
  dict set chain_clocks $chain $clock
}
close $file
set best ""
dict for {chain names} $chains {
  if {[dict get $chain_clocks $chain] ne $clock_name} {
    continue
  }
  set points [lmap name $names {inst_center [find_inst $name]}]
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set cost [expr {[distance [lindex $points $index] $middle] + [distance [lindex $points [expr {$index + 1}]] $middle]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $chain $index]
    }
  }
}
lassign $best cost chain index
set names [dict get $chains $chain]
set before [find_inst [lindex $names $index]]
set after [find_inst [lindex $names [expr {$index + 1}]]]

# the scan input of the later flop must trace back to the earlier one through
# buffers and delay cells only, as the chain file says
set scan_net [[$after findITerm SCD] getNet]
set net $scan_net
while {[set driver [net_driver $net]] ne $before} {
  if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    utl::error FLW 1008 "eco: the scan input of [$after getName] does not come from [$before getName]"
  }
  set net [[$driver findITerm A] getNet]
}

set order {}
set here [inst_center $before]
set left $registers
while {[llength $left] > 0} {
  set next [lindex [lsort -real -index 0 [lmap name $left {
    list [distance [inst_center [$block findInst $name]] $here] $name
  }]] 0 1]
  lappend order $next
  set here [inst_center [$block findInst $next]]
  set left [lsearch -all -inline -not -exact $left $next]
}
set previous $scan_net
foreach name $order {
  set inst [$block findInst $name]
  [$inst findITerm SCD] connect $previous
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_scan_q]
  }
  set previous [$q getNet]
}
set stitched [$after findITerm SCD]
$stitched disconnect
$stitched connect $previous

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "chain clock position instance"
dict for {number members} $chains {
  if {$number == $chain} {
    set members [linsert $members [expr {$index + 1}] {*}[lmap name $order {plain $name}]]
  }
  set position 0
  foreach name $members {
    puts $file "$number [dict get $chain_clocks $number] $position $name"
    incr position
  }
}
close $file
utl::info FLW 1009 "eco: [llength $order] flops in chain $chain between [plain [$before getName]] and [plain [$after getName]]"
step_done "scan chain"

# parasitics and touched endpoints

set changed [changed_nets $start_pins]
estimate_nets $changed

# endpoints behind new cells, rewired pins or the stitched scan input get the
# flow's margins. endpoints that only see a new load on a start net are held to
# the routed database's floor
set new_sources {}
dict for {name kind} $created {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal] || $kind in {register gate}} {
      lappend new_sources [sta_pin $iterm]
    }
  }
}
foreach iterm [concat $rewired $stitched] {
  lappend new_sources [sta_pin $iterm]
}
set new_endpoints [lsort -unique [lmap pin [get_fanout -from $new_sources -endpoints_only -flat] {get_full_name $pin}]]
foreach pin $new_sources {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
    lappend new_endpoints [get_full_name $pin]
  }
}
set new_endpoints [lsort -unique $new_endpoints]
set loaded_sources {}
foreach net $changed {
  if {[$net getSigType] eq "CLOCK" || [dict exists $created [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend loaded_sources [sta_pin $iterm]
    }
  }
}
set loaded_endpoints {}
if {[llength $loaded_sources] > 0} {
  foreach pin [get_fanout -from $loaded_sources -endpoints_only -flat] {
    if {[get_full_name $pin] ni $new_endpoints} {
      lappend loaded_endpoints [get_full_name $pin]
    }
  }
}
set loaded_endpoints [lsort -unique $loaded_endpoints]
set targets {}
foreach pin $loaded_endpoints {
  dict set targets $pin $::env(ECO_HOLD_FLOOR)
}
foreach pin $new_endpoints {
  dict set targets $pin $::env(HOLD_SLACK_MARGIN)
}
utl::info FLW 1010 "eco: [llength $new_endpoints] endpoints behind the change, [llength $loaded_endpoints] more on loaded start nets"

# branch balance

# as the flow balances its branches: buffers between the root and each branch
# buffer of a new gate until its registers' mean arrival at the slow corner is
# within half a buffer of the 85th percentile of the other registers. a buffer is
# taken as 80 ps until a round has measured it
set register_names [lmap name $registers {plain $name}]
set balance_buffers 0
dict for {prefix branches} $branch_prefixes {
  set names [dict get $gated_registers $prefix]
  set stage_delay 0.08
  for {set round 1} {$round <= 3} {incr round} {
    lassign [clock_offsets $names slow] mean late own
    set own_mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
    if {$round > 1 && $count > 0} {
      set stage_delay [expr {max(0.03, ($own_mean - $previous_mean) / $count)}]
    }
    set previous_mean $own_mean
    set count [expr {int(round(($late - $own_mean) / $stage_delay))}]
    utl::info FLW 1011 [format "eco: %s balance round %d, its registers %.3f ns, mean %.3f ns, 85th percentile %.3f ns, %d buffers" \
      $prefix $round $own_mean $mean $late [expr {max($count, 0)}]]
    if {$count <= 0} {
      break
    }
    set places [cell_places]
    set pins [signal_net_pins]
    for {set branch 0} {$branch < $branches} {incr branch} {
      set input [[$block findInst ${prefix}_branch_$branch] findITerm A]
      set net [$input getNet]
      lassign [inst_center [$input getInst]] x y
      $input disconnect
      for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [eco_master sg13g2_buf_1] ${prefix}_branch_${branch}_delay_${round}_$index]
        set output [odb::dbNet_create $block ${prefix}_branch_${branch}_delay_${round}_${index}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        place_center $buffer $x $y
        set net $output
        incr balance_buffers
      }
      $input connect $net
    }
    legalize $places
    estimate_nets [changed_nets $pins]
  }
}
step_done "branch balance"

# clock slew: buffers of the new branches take the next drive strength until
# every pin they drive has at most 150 ps at the slow corner, which bounds the
# specification's limit at the typical corner
set clock_slew_limit 0.150
set places [cell_places]
set clock_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $branch_prefixes [lindex [regexp -inline {^clock_gate_[0-9]+} $name] 0]]} {
    continue
  }
  while {[regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
    set output [[$inst findITerm X] getNet]
    set slew [tcl::mathfunc::max 0.0 {*}[lmap iterm [input_loads $output] {get_property [sta_pin $iterm] slew_max}]]
    set larger [lindex {1 2 4 8 16} [expr {[lsearch -exact {1 2 4 8 16} $size] + 1}]]
    if {$slew <= $clock_slew_limit || $larger eq ""} {
      break
    }
    $inst swapMaster [eco_master sg13g2_buf_$larger]
    estimate_nets [list [[$inst findITerm A] getNet] $output]
    dict unset places $name
    incr clock_resized
  }
}
legalize $places
utl::info FLW 1022 "eco: $clock_resized clock buffer sizes raised for the clock slew"

# timing repair of the touched endpoints

# setup: new cells on the worst paths of the endpoints under the flow's margin
# are sized up. every other endpoint keeps release 1.1's slack
set setup_misses {}
dict for {pin slacks} [endpoint_slacks [dict keys $targets]] {
  if {[lindex $slacks 0] < $::env(FLOW_SETUP_MARGIN) && [get_pins -quiet $pin] ne ""} {
    lappend setup_misses $pin
  }
}
set resized [repair_setup_pins $setup_misses $::env(FLOW_SETUP_MARGIN) $start_places]
legalize $start_places
utl::info FLW 1012 "eco: [llength $setup_misses] endpoints under the setup margin, $resized new cells sized up"

# hold: delay cells on the endpoint pins
set places [cell_places]
set hold_cells [repair_hold_pins $targets $::env(FLOW_SETUP_MARGIN) eco_well_count_hold]
legalize $places
utl::info FLW 1013 "eco: [llength $hold_cells] delay cells for hold"
step_done "timing repair"

# routing

# wires go only from nets whose pins changed. every other net keeps its detailed
# route, and a round of delay cells follows while a touched endpoint misses the
# routed floor
set global_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_well_count.rpt]
set rerouted {}
set round_pins $start_pins
for {set round 1} {1} {incr round} {
  set nets [changed_nets $round_pins]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  utl::info FLW 1014 "eco: route $round, [llength $nets] nets routed again"
  global_route -end_incremental {*}$global_args
  route_open_nets
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_open_nets
    incr antenna_round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_well_count_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 1015 "eco: the design has unrouted nets"
  }
  step_done "route $round"

  write_db $::env(OBJECTS_DIR)/eco_route_$round.odb
  extract_database $::env(OBJECTS_DIR)/eco_route_$round.odb eco_route_$round
  set misses {}
  dict for {pin slacks} [endpoint_slacks [dict keys $targets]] {
    lassign $slacks setup hold
    if {$hold < $::env(ECO_HOLD_FLOOR) || $setup < 0} {
      dict set misses $pin [dict get $targets $pin]
      utl::info FLW 1016 [format "eco: route %d, %s setup %.3f ns, hold %.3f ns" $round $pin $setup $hold]
    }
  }
  step_done "extraction $round"
  if {[dict size $misses] == 0 || $round == 3} {
    break
  }
  set round_pins [signal_net_pins]
  set places [cell_places]
  global_route -start_incremental
  set added [repair_hold_pins $misses 0.0 eco_well_count_hold_route_$round]
  if {[llength $added] == 0} {
    global_route -end_incremental
    break
  }
  legalize $places
  lappend hold_cells {*}$added
}

# fill

# every original fill cell that overlaps no new cell is put back with its own
# name and place. the rest of the space the others held is filled again, from
# the widest fill cell down. filler_placement cannot do it, since it does not see
# the fill cells put back and fills over them
set rows {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set fill_masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  list [[eco_master $name] getWidth] [eco_master $name]
}]]
set removed {}
set refilled 0
foreach record $fill {
  lassign $record name master_name x y orient
  set right [expr {$x + [[eco_master $master_name] getWidth]}]
  set taken {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        lappend taken $span
      }
    }
  }
  if {[llength $taken] == 0} {
    set inst [odb::dbInst_create $block [eco_master $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  lappend removed $name
  set free {}
  set left $x
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $left} {
      lappend free [list $left [lindex $span 0]]
    }
    set left [expr {max($left, [lindex $span 1])}]
  }
  if {$left < $right} {
    lappend free [list $left $right]
  }
  foreach gap $free {
    lassign $gap from to
    foreach entry $fill_masters {
      lassign $entry width master
      while {$from + $width <= $to} {
        set inst [odb::dbInst_create $block $master FILLER_ECO_$refilled]
        $inst setOrient $orient
        $inst setLocation $from $y
        $inst setPlacementStatus PLACED
        set from [expr {$from + $width}]
        incr refilled
      }
    }
  }
}
check_placement
set file [open $::env(REPORTS_DIR)/eco_well_count_fill.txt w]
puts $file [join $removed \n]
close $file
utl::info FLW 1019 "eco: [llength $removed] fill cells gave way, [expr {[llength $fill] - [llength $removed]}] put back, $refilled new ones in the gaps"

# every supply pin joined, as flow/eco.tcl requires
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 1017 "eco: $open supply pins on no net after global_connect"
}
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $place} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 1018 "eco: $moved start cells moved or removed"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done "fill"

# check of the written database

set clock_pins [lmap name $register_names {format %s/CLK [escaped $name]}]
set slews [extract_database $::env(RESULTS_DIR)/6_1_fill.odb eco_final $clock_pins]
set slacks_after [worst_slacks]
set worst_slew 0.0
foreach {pin slew} $slews {
  set worst_slew [expr {max($worst_slew, $slew)}]
}
lassign [clock_offsets $register_names slow] mean late own
set offsets [lmap time [dict values $own] {expr {$time - $mean}}]
set touched [endpoint_slacks [dict keys $targets]]
set touched_setup [tcl::mathfunc::min {*}[lmap slacks [dict values $touched] {lindex $slacks 0}]]
set touched_hold [tcl::mathfunc::min {*}[lmap slacks [dict values $touched] {lindex $slacks 1}]]
step_done "check"

# summary

set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] || [string match FILLER* $name] ||
      [[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    continue
  }
  if {[dict exists $created $name]} {
    set kind [dict get $created $name]
  } elseif {[regexp {^clock_gate_[0-9]+_} $name]} {
    set kind "clock buffer"
  } elseif {[regexp {^eco_well_count_(tap|fanout|hold)} $name -> kind]} {
    set kind [dict get {tap "tap buffer" fanout "fanout buffer" hold "delay cell"} $kind]
  } else {
    set kind "repair or antenna"
  }
  dict incr kinds $kind
}
set start_nets [llength [lmap name [lsort -unique $rerouted] {expr {[dict exists $start_pins $name] ? $name : [continue]}}]]
set lines {}
dict for {kind count} $kinds {
  lappend lines [format "cells added, %-18s %d" $kind $count]
}
lappend lines [format "nets routed again            %d (%d of the start, cut or loaded)" \
  [llength [lsort -unique $rerouted]] $start_nets]
lappend lines [format "fill cells removed           %d of %d" [llength $removed] [llength $fill]]
lappend lines [format "new flops' clock at slow     %.3f to %.3f ns from the mean %.3f ns" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
lappend lines [format "new flops' clock slew        %.1f ps at most, typical corner" [expr {$worst_slew * 1000}]]
foreach scene {slow fast} {
  foreach check {setup hold} {
    lappend lines [format "worst %-5s %-4s            %.3f ns before, %.3f ns after" \
      $check $scene [dict get $slacks_before $scene $check] [dict get $slacks_after $scene $check]]
  }
}
lappend lines [format "touched endpoints            %d, worst setup %.3f ns, worst hold %.3f ns" \
  [dict size $touched] $touched_setup $touched_hold]
set file [open $::env(REPORTS_DIR)/eco_well_count.rpt w]
foreach line $lines {
  puts "eco: $line"
  puts $file $line
}
close $file
