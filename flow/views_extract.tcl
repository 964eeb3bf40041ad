foreach name {ODB RCX_RULES RC_TCL NOMINAL SPEFS} {
  if {![info exists ::env($name)]} {
    error "views_extract: $name is not set"
  }
}

# the capacitance factor of each corner, from the flow's own table. the typical
# corner is extracted at nominal
set in [open $::env(RC_TCL)]
if {![regexp {set ::rc_scale \{([^\}]*)\}} [read $in] -> scale]} {
  error "views_extract: no rc_scale table in $::env(RC_TCL)"
}
close $in
dict set scale typ 1.0

# nominal extraction with the kit's rules. the database is never written back,
# since extraction drops the router's patch wires
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NOMINAL)

# one copy for each corner, with its factor on the C_UNIT line
dict for {corner path} $::env(SPEFS) {
  if {![dict exists $scale $corner]} {
    error "views_extract: no capacitance factor for corner $corner"
  }
  set factor [dict get $scale $corner]
  set in [open $::env(NOMINAL)]
  set out [open $path w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [format %g [expr {$value * $factor}]] $unit"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$found} {
    error "views_extract: $::env(NOMINAL) has no C_UNIT line"
  }
  puts "views_extract: $corner at $factor times nominal capacitance"
}
