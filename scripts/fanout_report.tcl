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

# state of each register that placement cloned. a copy that later repair merged or
# removed is a miss, since its loads went back to another copy
set missing 0
if {[info exists ::env(CLONE_RECORD)]} {
  if {![file readable $::env(CLONE_RECORD)]} {
    error "cannot read $::env(CLONE_RECORD)"
  }
  set final_loads [dict create {*}[concat {*}$counts]]
  set file [open $::env(CLONE_RECORD)]
  set header [gets $file]
  if {[lrange [split $header ,] 0 2] ne {register round clones}} {
    error "$::env(CLONE_RECORD) starts with an unknown header: $header"
  }
  set out [open $::env(CLONE_STATE) w]
  puts $out "register,clones,copies_in_final_netlist,largest_final_loads"
  set registers 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] register round clones
    set names [list $register]
    for {set index 1} {$index <= $clones} {incr index} {
      lappend names ${register}_clone$index
    }
    set present 0
    set largest 0
    foreach name $names {
      if {[dict exists $final_loads $name]} {
        incr present
        set largest [expr {max($largest, [dict get $final_loads $name])}]
      }
    }
    if {$present != [llength $names]} {
      puts "clone: $register has $present of [llength $names] copies in the final netlist"
      incr missing
    }
    puts $out "$register,$clones,$present,$largest"
    incr registers
  }
  close $file
  close $out
  if {$registers == 0} {
    error "$::env(CLONE_RECORD) holds no register"
  }
  puts "cloned registers: $registers, with a copy missing: $missing, state in $::env(CLONE_STATE)"
}

if {$over > 0 || $missing > 0} {
  puts "fanout: FAIL"
  exit 1
}
puts "fanout: PASS"
