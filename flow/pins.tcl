# every signal pin at its place in the pin table of release 1.2, which the outline, sides
# and order of later releases keep. the table is written by scripts/pin_table.py
set table [file join [file dirname [info script]] pins_release_1_2.csv]
set file [open $table]
set placed 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name direction layer side x_min y_min x_max y_max
  set width [expr {$x_max - $x_min}]
  set height [expr {$y_max - $y_min}]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list $width $height]
  incr placed
}
close $file

set signals 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
if {$placed != $signals} {
  utl::error FLW 913 "$table places $placed pins, the design has $signals signal ports"
}
utl::info FLW 912 "$placed pins placed from $table"
