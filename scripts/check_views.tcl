foreach name {SIDE SDC LOAD OUT} {
  if {![info exists ::env($name)]} {
    error "check_views: $name is not set"
  }
}

# the block as routed, or its timing model placed alone in a wrapper
if {$::env(SIDE) eq "block"} {
  read_db $::env(ODB)
  foreach library $::env(LIBS) {
    read_liberty $library
  }
  read_spef $::env(SPEF)
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design views_wrapper
}

# clocks, modes and exceptions without port delays, derates or uncertainty,
# which the model leaves to the chip
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* reg_*}]
set inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* reg_*}]
set_load $::env(LOAD) $outputs

set out [open $::env(OUT) w]

proc slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set value [[lindex $ends 0] slack]
  if {$value > 1e10} {
    return ""
  }
  return [sta::time_sta_ui $value]
}

proc figure {kind port clock value} {
  if {$value ne ""} {
    puts $::out [format "%s %s %s %.5f" $kind [get_full_name $port] $clock $value]
  }
}

# each port against each clock, from a zero delay at the clock's edge. setup
# and hold are the time before and after the edge at the clock pin at which the
# input must be stable, and an output's delay is its arrival after the edge
foreach clock {core_clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port $inputs {
    set setup [slack -from $port -to [get_clocks $clock] -path_delay max]
    if {$setup ne ""} {
      figure setup $port $clock [expr {$period - $setup}]
    }
    set hold [slack -from $port -to [get_clocks $clock] -path_delay min]
    if {$hold ne ""} {
      figure hold $port $clock [expr {-$hold}]
    }
  }
  foreach port $outputs {
    set late [slack -from [get_clocks $clock] -to $port -path_delay max]
    if {$late ne ""} {
      figure output_max $port $clock [expr {$period - $late}]
    }
    figure output_min $port $clock [slack -from [get_clocks $clock] -to $port -path_delay min]
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# clock arrival at the block's registers and the floorplan, for the pin plan and
# the integration notes
if {$::env(SIDE) eq "block"} {
  foreach clock {core_clk cfg_clk} {
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      lappend times [get_property $pin arrival_max_rise]
    }
    if {[llength $times] == 0} {
      error "check_views: $clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "clock %s %.4f %.4f %.4f %d" $clock [tcl::mathfunc::min {*}$times] $mean \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out [format "memory %s %.3f %.3f %.3f %.3f" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $out
