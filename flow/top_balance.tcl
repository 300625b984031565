source flow/common.tcl
source flow/top_clock.tcl

# The H-tree and the delay chains were set on placement parasitics, which
# cannot tell how the H-tree's branches take their layers. They are set again
# here on a trial global route. This is a stage of its own because repair
# refuses nets edited after the parasitics were estimated in one session
# (EST-0104).
set ::clock_tree_built 1
load_design $build/cts.odb
set_propagated_clock [all_clocks]

# TRIAL GLOBAL ROUTE
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25
global_route
estimate_parasitics -global_routing

# BALANCE
lassign [tile_insertion $build/lib/${tile_master}_[lindex $corners 0].lib] tile_earliest tile_latest tile_offset
lassign [top_clock_pins] tile_pins clk_pins axi_pins
report_clock_balance $tile_pins $tile_offset $clk_pins $axi_pins
report_tile_pins $tile_pins
set tile_arrival [tune_tiles $tile_pins]
set clk_arrival [balance_core $clk_pins [expr {$tile_arrival + $tile_offset}]]
balance_axi $axi_pins $clk_arrival
global_connect
detailed_placement
check_placement -verbose
write_db $build/balance.odb
