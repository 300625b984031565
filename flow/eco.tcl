source flow/common.tcl
source flow/eco_steps.tcl

# A round of the ECO reads a routed database and its extraction, and writes
# its own database: eco from route, and at the top a second round, eco2 from
# eco, that measures the first round's clock edits on their extraction.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_name [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]

set ::clock_tree_built 1
load_design $build/$eco_input.odb
foreach corner $corners {
  read_spef -corner $corner $build/$eco_input.spef
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max

# The ECO runs only where the extracted routing misses setup or hold, and
# always at the top, whose clock is set once more on extraction.
set top_level [info exists tile_master]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
set status [open $reports/${eco_name}_status.txt w]
if {!$top_level && $setup_slack >= 0 && $hold_slack >= 0} {
  puts $status "no ECO: routed database meets setup and hold"
  close $status
  report_stage $eco_name
  write_db $build/$eco_name.odb
  exit 0
}

# Until the ECO has routed clean, the routed database stands as its result.
write_db $build/$eco_name.odb
puts $status [format "ECO started at setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# EDITS
# Fill goes, and the cells that keep their master are locked around
# legalization, so only new and resized cells move (flow/eco_steps.tcl).
set block [ord::get_db_block]
set masters_before [eco_prepare]
# A level may name smaller margins for the ECO than for placement and routing.
set eco_setup [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
set eco_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
if {$top_level} {
  source flow/top_clock.tcl
  source flow/top_eco_clock.tcl
  puts $status "clock balance on extraction: [eco_clock_stages] buffers"
}
repair_timing -setup -setup_margin $eco_setup
repair_timing -hold -hold_margin $eco_hold

# REROUTE
# Nets of new and resized cells lose their wires, so the router rebuilds them.
set rerouted [eco_reroute $eco_name $masters_before $status]
if {$rerouted == 0} {
  puts $status "ECO made no change, routed database kept"
} elseif {$rerouted > 0} {
  puts $status "ECO routed clean, $rerouted nets"
}
close $status
