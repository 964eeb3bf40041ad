foreach name {ODB LIBS SPEF MODE_SDC OUT} {
  if {![info exists ::env($name)]} {
    error "views_sdc: $name is not set"
  }
}

# the mode's constraints as read on the routed block, with each port budget's
# reference register written out by name, so that the copy stands without the
# sign-off helpers
read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT)
