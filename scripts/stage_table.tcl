# registers that end each stage, as named in the flat netlist
source [file join [file dirname [info script]] .. flow stages.tcl]
set stages $::stage_registers
foreach stage [dict keys $stages] {
  if {[info exists ::env(STAGE_$stage)]} {
    dict set stages $stage $::env(STAGE_$stage)
  }
}

set window_low 4.7
set window_high 6.55
set ratio_limit 1.4

# slow corner
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach library $libraries {
  read_liberty $library
}

set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $::env(ODB) $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_db $::env(ODB)

# the tree builder names its buffers clkbuf_*, and the constraints propagate clocks once it has run
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# wires at sign-off's slow-corner capacitance (flow/rc.tcl)
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
source [file join [file dirname [info script]] .. flow rc.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  rc_read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF)), capacitance at the slow corner's factor"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement at the slow corner's capacitance"
}
puts "parasitics: $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# launching flops only, so that no sram read is counted
set start_pins {}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend start_pins $pin
    dict set clock_pins [get_full_name [$pin instance]] $pin
  }
}

set failures {}
set rows {}
set budgets {}
set period [expr {[get_property [get_clocks core_clk] period]}]
dict for {stage patterns} $stages {
  set end_pins {}
  foreach pattern $patterns {
    set pins {}
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] > 0} {
      set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
    }
    if {[llength $pins] == 0} {
      lappend failures "$stage: $pattern matches no register"
    }
    lappend end_pins {*}$pins
  }
  if {[llength $end_pins] == 0} {
    lappend failures "$stage: no endpoint"
    continue
  }

  # delay is the arrival at D less the launching clock's arrival at the start flop
  # the path ends are read out before any other query, which would free them
  set paths {}
  set path_ends [find_timing_paths -from $start_pins -to $end_pins -path_delay max \
    -group_path_count [expr {4 * [llength $end_pins]}] -endpoint_path_count 4]
  foreach path_end $path_ends {
    if {![$path_end is_unconstrained]} {
      lappend paths [list [expr {[$path_end data_arrival_time] * 1e9}] \
        [get_full_name [[[[$path_end path] start_path] pin] instance]] \
        [get_full_name [[$path_end pin] instance]]]
    }
  }
  # an ideal clock reaches every flop at 0, although the pin property shows the gated branch delay
  set worst ""
  foreach path $paths {
    lassign $path arrival start end
    set launch 0.0
    if {$::clock_tree_built} {
      set launch [get_property [dict get $clock_pins $start] arrival_max_rise]
    }
    set delay [expr {$arrival - $launch}]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay $start $end]
    }
  }
  if {$worst eq ""} {
    lappend failures "$stage: no register-to-register path"
    continue
  }
  lappend rows [list $stage {*}$worst]

  # the stage's own budget: the delay that its least-slack path could take and still
  # meet setup, that is the period less the setup time, uncertainty, derating and skew
  # beside that path (review finding F2)
  set tight [lindex [find_timing_paths -from $start_pins -to $end_pins -path_delay max \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$tight eq "" || [$tight is_unconstrained]} {
    lappend failures "$stage: no constrained path for the budget"
    continue
  }
  set slack [expr {[$tight slack] * 1e9}]
  set arrival [expr {[$tight data_arrival_time] * 1e9}]
  set start [get_full_name [[[[$tight path] start_path] pin] instance]]
  set end [get_full_name [[$tight pin] instance]]
  set launch 0.0
  if {$::clock_tree_built} {
    set launch [get_property [dict get $clock_pins $start] arrival_max_rise]
  }
  set budget [expr {$arrival - $launch + $slack}]
  lappend budgets [list $stage $budget [expr {$period - $budget}] $slack $end]
}

puts ""
puts [format "%-5s %8s  %-72s %s" stage "delay ns" startpoint endpoint]
foreach row $rows {
  puts [format "%-5s %8.3f  %-72s %s" {*}$row]
}
puts ""
foreach budget $budgets {
  puts [format "budget %-3s %.3f ns (share %.3f ns, least slack %+.3f ns at %s)" {*}$budget]
}
puts ""

if {[llength $rows] > 0} {
  set ordered [lsort -real -index 1 $rows]
  lassign [lindex $ordered 0] shortest_stage shortest
  lassign [lindex $ordered end] longest_stage longest
  set ratio [expr {$longest / $shortest}]
  puts [format "ratio %.3f (%s %.3f ns over %s %.3f ns), limit %.2f" \
    $ratio $longest_stage $longest $shortest_stage $shortest $ratio_limit]
  if {$ratio > $ratio_limit} {
    lappend failures [format "ratio %.3f exceeds %.2f" $ratio $ratio_limit]
  }
  foreach row $rows {
    lassign $row stage delay
    if {$delay < $window_low || $delay > $window_high} {
      set message [format "%s: %.3f ns lies outside the %.2f to %.2f ns design window" $stage $delay $window_low $window_high]
      puts $message
      # the window holds after closure, so only extracted timing is held to it
      if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        lappend failures $message
      }
    }
  }
}

foreach failure $failures {
  puts "error: $failure"
}
if {[llength $failures] > 0} {
  puts "stage balance: FAIL"
  exit 1
}
puts "stage balance: PASS"
