source flow/common.tcl

# The top starts from the tree that the balance stage set on a trial global
# route (flow/top_balance.tcl).
set top_level [info exists tile_master]
set ::clock_tree_built 1
load_design $build/[expr {$top_level ? "balance" : "cts"}].odb
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25
global_route -guide_file $build/route.guide -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

if {$top_level} {
  source flow/top_clock.tcl
  lassign [tile_insertion $build/lib/${tile_master}_[lindex $corners 0].lib] tile_earliest tile_latest tile_offset
  lassign [top_clock_pins] tile_pins clk_pins axi_pins
  report_clock_balance $tile_pins $tile_offset $clk_pins $axi_pins
  report_tile_pins $tile_pins
}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -guide_file $build/route.guide
if {$top_level} {
  estimate_parasitics -global_routing
  report_clock_balance $tile_pins $tile_offset $clk_pins $axi_pins
  set loop_report $reports/loop_wires_route.txt
  source flow/top_loop.tcl
  # The globally routed top and its estimated parasitics, for flat timing
  # before detailed routing.
  write_db $build/route_global.odb
  estimate_parasitics -global_routing -spef_file $build/route_global.spef
}

# DETAILED ROUTE
# The routed database is kept before the check, so that hours of routing
# survive a stage that fails on its violations.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $build/route_unfilled.odb
tee -quiet -file $reports/route_antenna.txt {check_antennas -verbose}
check_routing $reports/route_drc.rpt

# FILL
# Each Vt flavour has its own implant, so fill comes in all three.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
write_db $build/route.odb
