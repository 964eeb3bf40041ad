# outline from the synthesized netlist

# the floorplan stage removes the synthesis buffers, splits the tie cells one per
# load and replaces every flop by its scan twin. the area is counted as it will be
# after those steps, so that the utilization holds at the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    continue
  } elseif {[string match sg13g2_df* $name]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } elseif {[string match sg13g2_tie* $name]} {
    set loads 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {max([llength [[$iterm getNet] getITerms]] - 1, 1)}]
      }
    }
    set cell_area [expr {$cell_area + $area * $loads}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die of the given aspect ratio whose core, the die less the margin snapped to the
# site grid, holds the target utilization
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(BLOCK_UTILIZATION)}]
set die_height [expr {floor(sqrt($core_target / $aspect))}]
set derived ""
while 1 {
  set die_width [expr {$aspect * $die_height}]
  set core_left [expr {ceil($margin / $site_width) * $site_width}]
  set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
  set core_right [expr {$core_left + floor(($die_width - $margin - $core_left) / $site_width) * $site_width}]
  set core_top [expr {$core_bottom + floor(($die_height - $margin - $core_bottom) / $row_height) * $row_height}]
  if {($core_right - $core_left) * ($core_top - $core_bottom) >= $core_target} {
    break
  }
  set die_height [expr {$die_height + 1.0}]
}

# the outline is fixed at RTL freeze (FIXED_DIE_HEIGHT). the derivation above
# still runs on the current netlist and is reported beside it, and the stage
# stops if the fixed core would hold the cells at under 50% or over 56%
if {[info exists ::env(FIXED_DIE_HEIGHT)] && $::env(FIXED_DIE_HEIGHT) ne ""} {
  set derived [format "derived from this netlist: die %.3f x %.3f" $die_width $die_height]
  set die_height $::env(FIXED_DIE_HEIGHT)
  set die_width [expr {$aspect * $die_height}]
  set core_right [expr {$core_left + floor(($die_width - $margin - $core_left) / $site_width) * $site_width}]
  set core_top [expr {$core_bottom + floor(($die_height - $margin - $core_bottom) / $row_height) * $row_height}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
  set derived [format "fixed outline at %.2f%% utilization, %s" $utilization $derived]
  if {$utilization < 50.0 || $utilization > 56.0} {
    utl::error FLW 980 "$derived: outside 50 to 56%"
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts [format "outline: cells %.0f um2 after scan, macros %.0f um2, die %s, core %s" \
  $cell_area $macro_area $::env(DIE_AREA) $::env(CORE_AREA)]
if {$derived ne ""} {
  puts "outline: $derived"
}
