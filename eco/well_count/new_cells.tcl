# the cells of the changed database that the start lacks, fill aside, one name a line
# and again with the brackets escaped as the def writes them
read_db $::env(START)
set start {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set start [$inst getName] 1
}

set final [odb::dbDatabase_create]
odb::read_db $final $::env(FINAL)
set out [open $::env(OUT) w]
set count 0
foreach inst [[[$final getChip] getBlock] getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] && ![string match FILLER* $name]} {
    puts $out $name
    puts $out [string map {[ \\[ ] \\]} $name]
    incr count
  }
}
close $out
if {$count == 0} {
  error "no cell of $::env(FINAL) is new"
}
puts "new cells: $count"
