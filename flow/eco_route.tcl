source flow/common.tcl
source flow/eco_steps.tcl

# A router run of an ECO round in a session of its own, on the round's
# database before routing, which eco_detailed_route writes. Parasitics for
# the stage report come from placement, since this session has no global
# routes.
set name $::env(ECO_NAME)
set ::clock_tree_built 1
load_design $build/${name}_pending.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max

detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
eco_finish $name -placement
