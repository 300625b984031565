# Usage: LEVEL=ashfall_npml BUILD_DIR=build/compact/ashfall_npml THREADS=N openroad -exit -no_init scripts/route_congestion.tcl
# Routes the route stage's globally routed database once more, with the stage's
# layers and adjustment, and prints the router's usage and overflow by layer.
source flow/common.tcl

set ::clock_tree_built 1
load_design $build/route_global.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25
global_route -congestion_report_file $reports/route_global_congestion.rpt -verbose
