set limit 24
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}
set shown 30

# slow liberty and the database
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach library $libraries {
  read_liberty $library
}
if {![file readable $::env(ODB)]} {
  error "cannot read $::env(ODB)"
}
read_db $::env(ODB)

proc is_repeater {master} {
  global repeater
  set name [$master getName]
  if {![info exists repeater($name)]} {
    set cell [sta::find_liberty_cell $name]
    set repeater($name) [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $repeater($name)
}

# an antenna diode has no output and switches nothing, so it is no load, as in
# sign-off's fanout check
proc is_diode {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  return 1
}

# input pins and output ports behind a net, through every buffer and inverter
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_diode [$inst getMaster]]} {
      incr ::diodes
      continue
    }
    if {![is_repeater [$inst getMaster]]} {
      incr count
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [net_loads [$output getNet]]
      }
    }
  }
  return $count
}

# every flop, the sram macros left out
set ::diodes 0
set counts {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [net_loads [$iterm getNet]]
    }
  }
  lappend counts [list [string map {\\ {}} [$inst getName]] $loads]
}
if {[llength $counts] == 0} {
  error "no registers found in $::env(ODB)"
}

set counts [lsort -integer -decreasing -index 1 $counts]
puts [format "%-72s %6s" register loads]
foreach entry [lrange $counts 0 [expr {$shown - 1}]] {
  puts [format "%-72s %6d" {*}$entry]
}

set over 0
set excess 0
foreach entry $counts {
  set loads [lindex $entry 1]
  if {$loads > $limit} {
    incr over
    incr excess [expr {$loads - $limit}]
  }
}
puts ""
puts "registers: [llength $counts], over $limit loads: $over, loads above the limit: $excess"
puts "antenna diodes behind registers, not counted: $::diodes"
if {$over > 0} {
  puts "fanout: FAIL"
  exit 1
}
puts "fanout: PASS"
