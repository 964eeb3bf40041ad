# registers that end each pipeline stage from E1 to A3, A0 beside E1, as named in the
# flat netlist.
# read by scripts/stage_table.tcl for the stage table, and by the flow for the
# stage margin below
set ::stage_registers {
  E1 {*.emission_unit.late_below* *.emission_unit.late_clip* *.emission_unit.late_difference[*
      *.emission_unit.late_negated[* *.emission_unit.weight[* *.emission_unit.offset[*}
  E2 {*.emission_unit.square[* *.emission_unit.late_weight[* *.emission_unit.late_offset[*}
  E3 {*.emission_unit.normalized_emission[*}
  A0 {*.acs_unit.candidate[* *.acs_unit.decision_copy*upper_bits*}
  A1 {*.acs_unit.quad_best[* *.acs_unit.quad_second[* *.acs_unit.quad_pointer[*}
  A2 {*.acs_unit.best[* *.acs_unit.best_margin[* *.acs_unit.best_pointer[*}
  A3 {*.store.metrics[* *.acs_unit.registered_metric[* *.acs_unit.early_pointer[*
      *.acs_unit.early_margin[*}
}

# the architecture's stage window ends at 6.55 ns of derated delay, about 0.08 ns
# inside what the 7.5 ns clock allows. stages named in STAGE_SETUP_MARGIN (pairs of a
# stage and ns) are repaired to that much setup slack: what the flow's own setup
# margin (SETUP_SLACK_MARGIN) leaves of it is added to the setup uncertainty at
# the stage's end registers, a tighter internal period for them alone. it is
# taken off again before the stage's constraints are written, so reports and the
# databases' constraints carry the sign-off uncertainty only
proc stage_margin_pins {stage} {
  set pins {}
  foreach pattern [dict get $::stage_registers $stage] {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      utl::error FLW 950 "stage $stage: $pattern matches no register"
    }
    lappend pins {*}[get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
  }
  return $pins
}

proc stage_margin_set {} {
  if {![info exists ::env(STAGE_SETUP_MARGIN)]} {
    return
  }
  # the setup uncertainty of the clocks, as the functional constraints set it
  set file [open $::env(CONSTRAINTS_SDC)]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} $text -> base]} {
    utl::error FLW 952 "no setup uncertainty of all clocks in $::env(CONSTRAINTS_SDC)"
  }
  set global 0.0
  if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
    set global $::env(SETUP_SLACK_MARGIN)
  }
  foreach {stage margin} $::env(STAGE_SETUP_MARGIN) {
    if {$margin <= $global} {
      continue
    }
    set margin [expr {$margin - $global}]
    set pins [stage_margin_pins $stage]
    set_clock_uncertainty -setup [expr {$base + $margin}] $pins
    utl::info FLW 951 [format "stage %s: %d end registers repaired with %.2f ns of setup uncertainty" \
      $stage [llength $pins] [expr {$base + $margin}]]
  }
}

proc stage_margin_clear {} {
  if {![info exists ::env(STAGE_SETUP_MARGIN)]} {
    return
  }
  foreach {stage margin} $::env(STAGE_SETUP_MARGIN) {
    unset_clock_uncertainty -setup [stage_margin_pins $stage]
  }
}
