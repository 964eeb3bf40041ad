source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set failed 0

# constraints, where check_setup returns 1 when it finds nothing. inputs without a
# delay are not searched for, because the resets carry only a bound and scan_in
# drives nothing until the chains are stitched
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay]
if {!$clean} {
  puts "ci-place: FAIL check_setup"
  set failed 1
}

# placement and supplies, once
if {[env_var_equals CHECK_LAYOUT 1]} {
  if {[catch {check_placement -verbose} message]} {
    puts "ci-place: FAIL placement: $message"
    set failed 1
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "ci-place: FAIL supply $net: $message"
      set failed 1
    }
  }
  report_worst_slack -max
  report_tns
}

exit $failed
