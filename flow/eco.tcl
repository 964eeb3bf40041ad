# repairs on the extracted routed design, written as 6_1_fill.odb for the stock
# finish stage
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] stages.tcl]

set block [ord::get_db_block]
set objects $::env(OBJECTS_DIR)

# nominal extraction with the kit's rules, read at each corner's capacitance
# factor (flow/rc.tcl). the resizer takes parasitics read from a SPEF only with
# its source set to detailed routing: without it every check ran on wire-load
# models (EST-0027) and missed the extracted loads
proc read_extraction {name} {
  rc_read_spef $::env(OBJECTS_DIR)/$name.spef
  est::set_parasitics_src detailed_routing
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_extraction $name
}

# placement's macro output buffers carry a dont-touch mark, which keeps
# global_connect off their supply pins, so placement joins them before it sets the
# mark. the mark goes before this stage's repairs, and no supply pin may stay open
proc connect_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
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
    utl::error FLW 973 "eco: $open supply pins on no net after global_connect"
  }
}

proc eco_report {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
      capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
    utl::info FLW 960 "eco $label: $count $kind violations"
  }
}

# extract_parasitics rewrites every wire of the block it reads: segments are
# joined into trees and the router's patch wires are dropped. routed on from
# that, the detailed router stopped on the joined wires (DRT-1010, an end
# extension after a turn) and untouched nets lost their minimum-area patches,
# so the routed database is extracted in a session of its own
set script [open $objects/eco_extract.tcl w]
puts $script "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $objects/eco_before.spef"
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $objects/eco_extract.tcl \
  >@ stdout 2>@ stderr
read_extraction eco_before
eco_report before

# a database with nothing to repair goes to the finish stage as it is
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
set hold_floor $::env(ECO_HOLD_FLOOR)
if {$misses == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $hold_floor} {
  utl::info FLW 965 "eco: nothing to repair, the routed database is kept"
  connect_supplies
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# each instance's master and place, and each net's pins, before the repairs
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# drivers over their slew or capacitance limit, as the extracted wires load them
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

remove_fillers
global_route -start_incremental

# repair_design cannot run here: on a database read back from disk it builds
# each net's tree from global routes that the incremental router does not have
# (RSZ-0074, and a crash in getPinGridPositions without the incremental router).
# a buffer goes at the driver of each violating net instead, and takes over
# every load of the long wire. it is made in odb, since insert_buffer stops in
# the detailed placer's legalization (SIGFPE in pointOffMacro) before any
# detailed_placement of the session. a repeater that drives too much is resized
# instead, since its wires and their extracted load stay as they are (run
# final-1: two repair buffers of 0.3 pF drive reached 0.32 pF once routed)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
set resized 0
foreach pin_name [limit_violators] {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    utl::warn FLW 966 "eco: $pin_name is no driver and is left as it is"
    continue
  }
  set driver [sta::sta_to_db_pin $pin]
  set net [$driver getNet]
  set inst [$driver getInst]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    set from [[$inst getMaster] getName]
    set family [expr {[$cell is_buffer] ? "sg13g2_buf" : "sg13g2_inv"}]
    set target ${family}_4
    if {$from in [list ${family}_4 ${family}_8 ${family}_16]} {
      set target ${family}_16
    }
    replace_cell [get_cells [$inst getName]] $target
    incr resized
    utl::info FLW 972 "eco: [$inst getName] resized from $from to $target"
    continue
  }
  incr buffered
  set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$buffered]
  set buffered_net [odb::dbNet_create $block eco_net_$buffered]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 967 "eco: eco_buffer_$buffered at the driver $pin_name ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um)"
}

if {[sta::worst_slack -max] < 0} {
  stage_margin_set
  repair_timing_helper -setup
  stage_margin_clear
}
# the routed database is repaired to the floor only, since each buffer here costs a
# round of incremental routing
if {[sta::worst_slack -min] < $hold_floor} {
  set ::env(HOLD_SLACK_MARGIN) $hold_floor
  repair_timing_helper -hold
}

# new and resized cells are legalized. every other cell is locked meanwhile
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] ||
      [lindex [dict get $insts_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 961 "eco: [llength $changed] cells new or resized"

# misses that the ECO does not repair, such as a fanout counted with antenna
# diodes, leave the routed wires as they are
if {[llength $changed] == 0} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 965 "eco: no cell changed, the routed database is kept"
  filler_placement $::env(FILL_CELLS)
  global_connect
  connect_supplies
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires go only from nets whose pins changed or whose cells moved. every other
# net keeps its detailed route
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $insts_before [$inst getName]]
      if {[lindex $before 0] ne [[$inst getMaster] getName] || [lrange $before 1 2] ne [$inst getLocation]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 962 "eco: [llength $rerouted] nets routed again: [lmap net $rerouted {$net getName}]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# the detailed router can stop on a stored wire it cannot read (DRT-1010) or
# on a pin of an untouched net that it finds no access to (DRT-1231). those
# nets lose their wires too and the route is run again, a few times at most.
# read back from disk, the route-2 database shows about 880 spacing markers on
# clock nets (their non-default rule) in the router's own check. the first
# three iterations keep them and the fourth takes them to a handful, so the
# route must not end before the stock limit
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $objects/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
if {[info exists ::env(DB_PROCESS_NODE)]} {
  lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
}
proc route_with_retry {route_args} {
  set block [ord::get_db_block]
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
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      } elseif {[set bterm [$block findBTerm $pin]] ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend names [[$bterm getNet] getName]
      }
    }
    set names [lsort -unique $names]
    if {$names eq {}} {
      utl::error FLW 968 "eco: detailed_route failed on no net it names: $message"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 969 "eco: detailed route $attempt stopped, wires of [llength $names] more nets removed: $names"
  }
  utl::error FLW 964 "eco: detailed_route still fails after [expr {$attempt - 1}] attempts"
}

route_with_retry $route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_with_retry $route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# extraction drops the router's patch wires, so the database is written first
connect_supplies
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract eco_after
eco_report after
