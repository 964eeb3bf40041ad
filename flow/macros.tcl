set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(CHANNEL_WIDTH)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# memories by name and master
set masters {
  well_buffer RM_IHPSG13_1P_512x16_c2_bm_bist
  emission_table RM_IHPSG13_1P_256x64_c2_bm_bist
  survivor_ring RM_IHPSG13_1P_512x64_c2_bm_bist
}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(well_buffer|emission_table|survivor_ring)\\?\[([0-9]+)\\?\]} [$inst getName] -> group index]} {
    utl::error FLW 901 "macro [$inst getName] belongs to no memory group"
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $group]} {
    utl::error FLW 902 "[$inst getName] is a [[$inst getMaster] getName]"
  }
  dict set memories $group\[$index\] $inst
}
foreach name {well_buffer[0] well_buffer[1] well_buffer[2] well_buffer[3]
              emission_table[0] emission_table[1] survivor_ring[0] survivor_ring[1]} {
  if {![dict exists $memories $name]} {
    utl::error FLW 903 "memory $name not found"
  }
}

proc size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# the sram pins are all on the bottom edge in R0, so R0 faces them down and MX up.
# a location is the lower-left corner of the placed outline
proc place {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round($x * $dbu / $grid) * $grid / double($dbu)}]
  set y [expr {round($y * $dbu / $grid) * $grid / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

lassign [size [dict get $memories well_buffer\[0\]]] buffer_width buffer_height
lassign [size [dict get $memories emission_table\[0\]]] table_width table_height
lassign [size [dict get $memories survivor_ring\[0\]]] ring_width ring_height
set strip_gap [expr {($core_right - $core_left - $buffer_width - $table_width - $ring_width) / 2.0}]
if {$strip_gap < 40.0} {
  utl::error FLW 904 [format "core too narrow: strip gaps of %.1f um" $strip_gap]
}
set table_left [expr {$core_left + $buffer_width + $strip_gap}]
set ring_left [expr {$core_right - $ring_width}]

# north strip, pins down
place [dict get $memories well_buffer\[0\]] $core_left [expr {$core_top - $buffer_height}] R0
place [dict get $memories emission_table\[0\]] $table_left [expr {$core_top - $table_height}] R0
place [dict get $memories survivor_ring\[0\]] $ring_left [expr {$core_top - $ring_height}] R0

# south strip, pins up, one channel above the south edge
set south_row [expr {$core_bottom + $channel}]
place [dict get $memories well_buffer\[3\]] $core_left $south_row MX
place [dict get $memories emission_table\[1\]] $table_left $south_row MX
place [dict get $memories survivor_ring\[1\]] $ring_left $south_row MX

# west buffers facing each other across the s_axis capture
place [dict get $memories well_buffer\[1\]] $core_left [expr {$core_top - $buffer_height - $channel - $buffer_height}] R0
place [dict get $memories well_buffer\[2\]] $core_left [expr {$south_row + $buffer_height + $channel}] MX

# halos
dict for {name inst} $memories {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {max([$box xMin] / double($dbu) - $halo_x, $core_left)}]
  set bottom [expr {max([$box yMin] / double($dbu) - $halo_y, $core_bottom)}]
  set right [expr {min([$box xMax] / double($dbu) + $halo_x, $core_right)}]
  set top [expr {min([$box yMax] / double($dbu) + $halo_y, $core_top)}]
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
}

# channel blockages

# the north strip gaps end at the core edge and lead nowhere, so they take no
# cells. the south strip gaps carry every wire between the south channel and the
# middle band, so global placement keeps out of them. buffers from later repair
# may still go there
foreach {west east} {well_buffer[0] emission_table[0] emission_table[0] survivor_ring[0]} {
  set left [expr {[[[dict get $memories $west] getBBox] xMax] / double($dbu)}]
  set right [expr {[[[dict get $memories $east] getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $left [expr {$core_top - $table_height}] $right $core_top]
}
foreach {west east} {well_buffer[3] emission_table[1] emission_table[1] survivor_ring[1]} {
  set left [expr {[[[dict get $memories $west] getBBox] xMax] / double($dbu)}]
  set right [expr {[[[dict get $memories $east] getBBox] xMin] / double($dbu)}]
  create_blockage -region [list $left $south_row $right [expr {$south_row + $table_height}]] -soft
}
