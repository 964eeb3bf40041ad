# wire capacitance of each signal net, for scripts/rc_fit.py
#
# MODE routed: a routed database (ODB), extracted with the kit's rules (RCX_RULES) at
#   nominal capacitance; each net's routed length per layer and extracted wire
#   capacitance
# MODE global: a database after global route (ODB), routed again globally with the
#   flow's settings (GRT_TCL); each net's wire capacitance as the flow estimates it from
#   the global routes, with the layer values of flow/rc.tcl at nominal capacitance
#
# env: MODE, ODB, LIBS, OUT, and RCX_RULES (routed) or GRT_TCL, RC_TCL and PLATFORM_DIR
# (global). writes OUT as csv: net, span_um, length_um per routing layer, wire_ff

foreach name {MODE ODB LIBS OUT} {
  if {![info exists ::env($name)]} {
    error "rc_fit: $name is not set"
  }
}

read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

switch $::env(MODE) {
  routed {
    if {![info exists ::env(RCX_RULES)]} {
      error "rc_fit: RCX_RULES is not set"
    }
    # the extraction reaches the timing engine through a SPEF file
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUT).spef
    read_spef $::env(OUT).spef
    file delete $::env(OUT).spef
  }
  global {
    foreach name {GRT_TCL RC_TCL PLATFORM_DIR} {
      if {![info exists ::env($name)]} {
        error "rc_fit: $name is not set"
      }
    }
    source $::env(RC_TCL)
    # nominal capacitance: with one scene loaded rc_apply takes the slow factor, set to 1 here
    set ::rc_scale {slow 1.0}
    rc_apply
    # the router's guides can't be read back for an estimate, so the database is
    # routed again with the flow's layers and adjustments (GRT_TCL)
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    set file [open $::env(GRT_TCL)]
    set settings 0
    # continued lines joined
    set content [regsub -all {\\\n\s*} [read $file] { }]
    foreach line [split $content \n] {
      if {[regexp {^\s*(set_global_routing_layer_adjustment|set_routing_layers)\s} $line]} {
        eval $line
        incr settings
      }
    }
    close $file
    if {$settings < 2} {
      error "rc_fit: no layer settings found in $::env(GRT_TCL)"
    }
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "rc_fit: MODE is $::env(MODE), not routed or global"
  }
}

set scene [lindex [sta::scenes] 0]
set out [open $::env(OUT) w]
puts $out [join [concat net span_um $layers wire_ff] ,]
set decoder [odb::dbWireDecoder]
set written 0
set routed_total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  # span: the larger side of the box around the net's pins
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]

  set lengths [dict create]
  foreach layer $layers {
    dict set lengths $layer 0
  }
  if {$::env(MODE) eq "routed"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set previous {}
    set total 0
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        set previous {}
      } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
        set previous junction
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {} && $previous ne "junction"} {
          set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          set layer [[$decoder getLayer] getName]
          dict incr lengths $layer $step
          incr total $step
        }
        set previous $point
      }
    }
    set routed_total [expr {$routed_total + $total}]
  } else {
    # the guides' layer lengths are not needed for the comparison
    set total 0
  }
  set row [list [$net getName] [format %.2f $span]]
  foreach layer $layers {
    lappend row [format %.2f [expr {[dict get $lengths $layer] / double($dbu)}]]
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "rc_fit: net [$net getName] not found in the timing network"
  }
  lappend row [format %.4f [expr {[$sta_net wire_capacitance $scene max] * 1e15}]]
  puts $out [join $row ,]
  incr written
}
close $out
if {$written == 0} {
  error "rc_fit: no signal net written"
}
if {$::env(MODE) eq "routed"} {
  # to set beside the detailed router's total wire length
  puts [format "rc_fit: %.0f um of signal wire decoded" [expr {$routed_total / double($dbu)}]]
}
puts "rc_fit: $::env(MODE) $written signal nets written to $::env(OUT)"
