# engineering change on the routed database
#
# the routed design is extracted, and what the extracted wires break is repaired:
# slew, capacitance and fanout by repair_design, then setup (only where it is
# negative) and hold by repair_timing. only the new and resized cells move, the
# nets whose pins changed lose their wires, and the router routes those again.
# the result is written as 6_1_fill.odb, which the finish stage reports and streams
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] stages.tcl]

set block [ord::get_db_block]
set objects $::env(OBJECTS_DIR)

# nominal extraction with the kit's rules, read at each corner's capacitance
# factor (flow/rc.tcl)
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  rc_read_spef $::env(OBJECTS_DIR)/$name.spef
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

# the state before: each signal net's pins, and each instance's master and place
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

extract eco_before
eco_report before

set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repairs. fillers go first, so that new cells find room
remove_fillers
global_route -start_incremental
set_max_fanout 8 [current_design]
repair_design_helper
if {[sta::worst_slack -max] < 0} {
  stage_margin_set
  repair_timing_helper -setup
  stage_margin_clear
}
repair_timing_helper -hold

# new and resized cells are legalised. every other cell is locked meanwhile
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, and nets of cells that moved or were resized, are routed
# again. a resized cell keeps its place but not its pin shapes
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] &&
      [dict get $insts_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 962 "eco: [dict size $moved] cells moved or resized, $rerouted nets to route again"

# the detailed router misreads a stored wire that carries a wire extension after a
# turn and stops with DRT-1010 (a non-orthogonal segment that is not in the wire).
# every net whose wire has an extension is routed again with the others
set extended 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
utl::info FLW 964 "eco: $extended more nets with wire extensions to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed routing of the open nets, with the stock arguments, and antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $objects/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
if {[info exists ::env(DB_PROCESS_NODE)]} {
  lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
}
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract eco_after
eco_report after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
