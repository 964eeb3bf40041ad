foreach name {ODB LIBS SPEF SDC CORNER LIBERTY} {
  if {![info exists ::env($name)]} {
    error "views_liberty: $name is not set"
  }
}

# one corner in each session: with several loaded, every view takes the slow
# corner's clock-to-output
read_db $::env(ODB)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_spef $::env(SPEF)

# the mean clock arrival that the constraints count from is measured on the
# propagated tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the model counts the source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name basecaller_$::env(CORNER) -cell_name basecaller $::env(LIBERTY)
