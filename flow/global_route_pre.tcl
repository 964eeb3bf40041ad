# metal2 carries most pin access and crowds the detailed router, so the global
# router leaves it more room than the upper layers. set here rather than at the
# floorplan because the placer reads the adjustments too
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the stock repair after global routing works against the stage margin too. it is
# cleared at the end of the post hook, before the stage's constraints are written
source [file join [file dirname [info script]] stages.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_SETUP_MARGIN)
stage_margin_set
