# setup repair at placement

# the constraints carry the sign-off derates and uncertainty, so slack here reads
# as sign-off's. hold is left to the clock tree stage, where the memories are
# clocked early and most hold misses at their inputs go away
# the stock detailed placement sources the platform's setRC.tcl after the design
# is loaded, so the corners' wire capacitance is set again (flow/rc.tcl)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] stages.tcl]

# macro outputs with a far load get a buffer at the pin. an SRAM output drives
# 64 fF at most, and one such net of run route-2 was estimated under the flow's
# 51 fF before routing and extracted at 68 fF, a load 240 um from the pin. a
# buffer kept at the pin leaves the macro a short stub that no estimate can miss
set macro_output_reach 150
set macro_output_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set reach 0
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lassign [$load getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
    }
    if {$reach <= $macro_output_reach * 1000} {
      continue
    }
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
      set y [expr {$pin_y / 1000.0 + 2}]
    } else {
      set y [expr {$pin_y / 1000.0 - 6}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
      -location [list [expr {$pin_x / 1000.0}] $y] -buffer_name macro_output
    incr macro_output_count
  }
}
# global_connect leaves dont-touch cells alone, so the new buffers' supply pins are
# joined before the mark
global_connect
foreach cell [get_cells -quiet macro_output*] {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 981 "[get_full_name $cell] has a pin on no net"
    }
  }
  set_dont_touch $cell
}
utl::info FLW 980 "$macro_output_count macro outputs buffered at the pin, [llength [get_cells -quiet macro_output*]] buffers kept"
detailed_placement

stage_margin_set
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# registers still over 24 loads are cloned by location, then setup is repaired
# again because the clones move loads and their drivers
source [file join [file dirname [info script]] clone.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
stage_margin_clear

estimate_parasitics -placement
report_worst_slack -max
report_tns
