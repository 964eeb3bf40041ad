proc fail {message} {
  puts "flow_power: FAIL, $message"
  exit 1
}

foreach name {ODB SDC ACTIVITY SCOPE OUT MIN_ANNOTATED} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SDC) $::env(ACTIVITY)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# typical corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(ODB)

# parasitics at typical, where the platform's wire capacitance applies unscaled
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints
# the tree builder names its buffers clkbuf_*, and once they exist the constraints
# take the port delays from the registers' mean clock arrival
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flow_power: parasitics $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# activity
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set counts {saif 0}
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    dict incr counts $origin $count
  }
}
set annotated [dict get $counts saif]
set pins [tcl::mathop::+ {*}[dict values $counts]]
if {$pins == 0} {
  fail "report_activity_annotation gave no pin counts"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "flow_power: %d of %d pins annotated (%.1f%%) from %s, scope %s" \
  $annotated $pins $share [file tail $::env(ACTIVITY)] $::env(SCOPE)]
if {$share < $::env(MIN_ANNOTATED)} {
  fail [format "%.1f%% of pins annotated from scope %s, %s%% needed" $share $::env(SCOPE) $::env(MIN_ANNOTATED)]
}

# design power
set scene [sta::cmd_scene]
report_power -digits 4
report_power -digits 4 > $::env(OUT)/report_power.txt
set groups [sta::design_power $scene]
set totals [open $::env(OUT)/groups.tsv w]
puts $totals "group\tinternal\tswitching\tleakage\ttotal"
foreach group {total sequential combinational clock macro pad} {
  puts $totals [join [list $group {*}[lrange $groups 0 3]] \t]
  set groups [lrange $groups 4 end]
}
close $totals

# clocks
set clocks [open $::env(OUT)/clocks.tsv w]
puts $clocks "clock\tperiod_ns"
foreach clock [all_clocks] {
  puts $clocks "[get_name $clock]\t[sta::time_sta_ui [$clock period]]"
}
close $clocks

# instances
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set table [open $::env(OUT)/instances.tsv w]
puts $table "instance\tmaster\tregister\tinternal\tswitching\tleakage\ttotal"
set physical 0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    incr physical
    continue
  }
  set name [get_full_name $inst]
  puts $table [join [list $name [get_name $cell] [dict exists $registers $name] \
    {*}[lrange [sta::instance_power $inst $scene] 0 3]] \t]
}
close $table
puts "flow_power: $physical instances without a liberty cell left out"

# clock tree
# a walk from each clock port through buffers, inverters and clock gates. a gate
# starts a branch of its own, and every other pin that the walk reaches is a sink
set block [ord::get_db_block]
set tree [open $::env(OUT)/clock_tree.tsv w]
puts $tree "instance\tclock\tlevel\tbranch\trole\tpin"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      continue
    }
    set queue [list [list [$port getNet] 0 -]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net level branch
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set cell [sta::find_liberty_cell $master]
        set pin [[$iterm getMTerm] getName]
        set next ""
        if {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
          set next GCLK
          set below $name
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
          set next [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
          set below $branch
        }
        if {$next eq ""} {
          puts $tree [join [list $name [get_name $clock] $level $branch sink $pin] \t]
          continue
        }
        puts $tree [join [list $name [get_name $clock] [expr {$level + 1}] $branch tree $pin] \t]
        set output [[$inst findITerm $next] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$level + 1}] $below]
        }
      }
    }
  }
}
close $tree
