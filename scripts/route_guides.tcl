# ----------------------------------------------------------------------------
# route_guides.tcl    Global-route guides of a routed-stage database
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
read_db $::env(GUIDES_DB)

set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers

global_route -allow_congestion -guide_file $::env(GUIDES_FILE) -verbose
write_def $::env(GUIDES_DEF)
