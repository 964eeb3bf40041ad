proc memory_box {group index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${group}\\\\?\\\[${index}\\\\?\\\]" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 911 "memory $group\[$index\] not found"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# well-signal stream on the west edge, between the facing well buffers
set upper [memory_box well_buffer 1]
set lower [memory_box well_buffer 2]
set_io_pin_constraint -pin_names [port_names s_axis_*] \
  -region [format "left:%.2f-%.2f" [lindex $lower 3] [lindex $upper 1]]

# call stream on the east edge, across the middle band
set upper [memory_box survivor_ring 0]
set lower [memory_box survivor_ring 1]
set_io_pin_constraint -pin_names [port_names m_axis_*] \
  -region [format "right:%.2f-%.2f" [lindex $lower 3] [lindex $upper 1]]

# core_clk and its reset below the gap between emission_table[1] and
# survivor_ring[1], through which the clock tree enters
set west [memory_box emission_table 1]
set east [memory_box survivor_ring 1]
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region [format "bottom:%.2f-%.2f" [lindex $west 2] [lindex $east 0]]

# register port, cfg_clk and test on the south edge
set_io_pin_constraint -pin_names [port_names {cfg_clk cfg_rst_n reg_* test_mode scan_*}] -region bottom:*
