# wire parasitics at the corners sign-off times. sign-off extracts with the kit's
# OpenRCX rules and takes the slow corner at max RC and the fast one at min RC:
# its SPEF files of run route-1 give C_UNIT 1.12 PF at slow_1p08V_125C, 1 at
# typical and 0.88 at fast_1p32V_m40C, with resistance unscaled. the flow's
# estimates and its own extraction take the same factors, so that its slack reads
# as sign-off's. this file stands for the platform's setRC.tcl
# (LAYER_PARASITICS_FILE) and scales the capacitance of each of its lines
set ::rc_scale {slow 1.12 fast 0.88}

# the platform's Metal5 capacitance (0.086 fF/um) is half what the kit's extraction
# gives, and the global router puts most long nets there, so the global-route
# estimate of nets over 400 um came out 14% under their extracted capacitance on the
# median and 45% under at the 90th percentile. these nominal values (pF/um) are a
# least-squares fit of extracted wire capacitance to routed length per layer, over
# the 3,777 signal nets of a routed database that span more than 100 um. with them
# the same nets come out 0 to 6% over on the median and 18 to 24% under at the 90th
# percentile, which the slew and capacitance margins cover. make rc-fit
# (scripts/rc_fit.tcl, scripts/rc_fit.py) is their generator, written after they
# were set; on the routed database of run final-7 it fitted values within 5.3% of these
set ::rc_layer_capacitance {Metal2 1.547e-4 Metal3 1.606e-4 Metal4 1.452e-4 Metal5 1.66e-4}

proc rc_corners {} {
  return [sta::scenes]
}

proc rc_apply {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  set corners [rc_corners]
  set applied 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set command [string trim $line]
    set index [lsearch -exact $command -layer]
    if {$index >= 0 && [dict exists $::rc_layer_capacitance [lindex $command [expr {$index + 1}]]]} {
      set layer [lindex $command [expr {$index + 1}]]
      lset command [expr {[lsearch -exact $command -capacitance] + 1}] [dict get $::rc_layer_capacitance $layer]
    }
    foreach {corner scale} $::rc_scale {
      # a session with one corner (the stage table) takes the slow factors
      if {$corner ni $corners && !($corners eq {default} && $corner eq "slow")} {
        continue
      }
      set words $command
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
      }
      if {$corner in $corners} {
        lappend words -corner $corner
      }
      {*}$words
      incr applied
    }
  }
  if {$applied == 0} {
    utl::error FLW 970 "no set_layer_rc or set_wire_rc applied from $::env(PLATFORM_DIR)/setRC.tcl"
  }
}

# a nominal SPEF read with each corner's capacitance factor, through copies whose
# C_UNIT line carries it
proc rc_read_spef {spef} {
  set corners [rc_corners]
  foreach {corner scale} $::rc_scale {
    if {$corner ni $corners && !($corners eq {default} && $corner eq "slow")} {
      continue
    }
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} {
      utl::error FLW 971 "$spef has no C_UNIT line"
    }
    if {$corner in $corners} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
  }
}

rc_apply
