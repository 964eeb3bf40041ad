# setup repair at placement

# the constraints carry the sign-off derates and uncertainty, so slack here reads
# as sign-off's. hold is left to the clock tree stage, where the memories are
# clocked early and most hold misses at their inputs go away
# the stock detailed placement sources the platform's setRC.tcl after the design
# is loaded, so the corners' wire capacitance is set again (flow/rc.tcl)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] stages.tcl]
stage_margin_set
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# registers still over 24 loads are cloned by location, then setup is repaired
# again because the clones move loads and their drivers
source [file join [file dirname [info script]] clone.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
stage_margin_clear

estimate_parasitics -placement
report_worst_slack -max
report_tns
