# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid

# the topmetal1 straps are the block's supply pins, crossed by the chip's
# topmetal2 straps. their pitch of 75.6 um (20 rows) is the platform's and feeds
# each metal1 rail at that spacing. metal5 carries straps over the memories only,
# because straps there parallel to the rails block the rails' via stacks (PDN-0179)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grids

# an sram has VDD! on metal4 only in the band along its pin edge and VDDARRAY!
# only in the band beyond it, so a strap at a global pitch can miss a band. the
# bands are read from each master's pins, and straps of both nets are laid inside
# every band, for each orientation in use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_span {master pin {short 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$short && [$box yMax] - [$box yMin] >= [$master getHeight]} {
        continue
      }
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}]]
}

set grids {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set grids "[$master getName] [$inst getOrient]" $master
  }
}

# straps of 4 um every 10 um, alternating VDD and VSS, as a start for the static drop analysis
set strap_width 4.0
set strap_pitch 10.0
dict for {key master} $grids {
  lassign $key name orientation
  set height [expr {[$master getHeight] / double($dbu)}]
  set bands [list [pin_span $master VDD! 1] [pin_span $master VDDARRAY!]]
  regexp {_([0-9]+x[0-9]+)_} $name -> size
  set grid sram_${size}_$orientation
  define_pdn_grid -macro -cells $name -orient $orientation -name $grid -voltage_domains CORE
  foreach band $bands {
    lassign $band low high
    if {$orientation eq "MX"} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    set first [expr {$low + 1.0 + $strap_width / 2.0}]
    set count [expr {int(($high - 1.0 - $strap_width / 2.0 - $first) / $strap_pitch) + 1}]
    for {set strap 0} {$strap < $count} {incr strap} {
      set net [lindex {VDD VSS} [expr {$strap % 2}]]
      add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $height -number_of_straps 1 \
        -offset [expr {$first + $strap * $strap_pitch}] -nets $net
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
