foreach name {ODB LEF VERILOG} {
  if {![info exists ::env($name)]} {
    error "views_physical: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# netlist without the cells that have no signal pin (fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG)

# abstract with each used layer up to Metal5 obstructed over the whole outline,
# since the writer stops at the highest shape and would leave the north margin
# open to the chip. it also obstructs TopMetal1 whole, over the supply pins, so
# that layer keeps only the supply metal that lies outside the pins, if any, and
# the chip can drop its vias from TopMetal2 onto the pins
set raw $::env(LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

set dbu [$block getDbUnitsPerMicron]
set stubs {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        if {[$cut getTechLayer] ne "NULL" && [[$cut getTechLayer] getName] eq "TopMetal1"} {
          lappend shapes [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
        }
      }
    }
  }
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set pieces [list [list $y0 $y1]]
    foreach pin $pins {
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
      if {$pin_x0 > $x0 || $pin_x1 < $x1} {
        continue
      }
      set left {}
      foreach piece $pieces {
        lassign $piece bottom top
        if {$pin_y1 <= $bottom || $pin_y0 >= $top} {
          lappend left $piece
          continue
        }
        if {$bottom < $pin_y0} {
          lappend left [list $bottom $pin_y0]
        }
        if {$pin_y1 < $top} {
          lappend left [list $pin_y1 $top]
        }
      }
      set pieces $left
    }
    foreach piece $pieces {
      lassign $piece bottom top
      lappend stubs [format "     RECT  %g %g %g %g ;" [expr {double($x0) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($top) / $dbu}]]
    }
  }
}

set die [$block getDieArea]
set outline [format "     RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

set in [open $raw]
set lines [split [read $in] \n]
close $in
set out [open $::env(LEF) w]
set inside 0
set layers {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend layers $layer
    if {$layer ne "TopMetal1"} {
      puts $out $line
      puts $out $outline
    } elseif {[llength $stubs]} {
      puts $out $line
      puts $out [join $stubs \n]
    }
    continue
  } elseif {$inside} {
    continue
  }
  puts $out $line
}
close $out
file delete $raw
if {"TopMetal1" ni $layers} {
  error "views_physical: the abstract has no TopMetal1 obstruction to replace"
}
puts "views_physical: [llength $physical] physical-only masters left out of the netlist, obstructions on $layers,\
  [llength $stubs] TopMetal1 shapes outside the supply pins"
