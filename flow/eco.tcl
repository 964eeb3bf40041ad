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

extract eco_before
eco_report before

# a database with nothing to repair goes to the finish stage as it is, since any
# repair costs a full route below
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
if {$misses == 0 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  utl::info FLW 965 "eco: nothing to repair, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# each instance's master and place before the repairs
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# routing again from global routing. on a database read back from disk the detailed
# router misreads stored wires: one with a wire extension after a turn stops it with
# DRT-1010, and an incremental route of the touched nets on the database of run
# route-1 stayed at about 407,000 violations over three passes, where a fresh route
# starts at 13,000. every wire is removed and the design is routed as at the route
# stage, with the layer adjustments of flow/global_route_pre.tcl
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose

# detailed routing with the stock arguments, and antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $objects/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
if {[info exists ::env(DB_PROCESS_NODE)]} {
  lappend route_args -db_process_node $::env(DB_PROCESS_NODE)
}
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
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

# extraction drops the router's patch wires, so the database is written first
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract eco_after
eco_report after

