source flow/common.tcl
source flow/eco_steps.tcl

# A fourth ECO round, eco4 from eco3, on the third round's extraction. Run
# top-route-7 missed hold by 14.3 ps at SS on scan inputs whose clocks the
# third round had moved, since that round repaired hold before its new clock
# nets had wires. It also clocked lo_set_in[5] at 654.1 ps (flat skew 112.6
# ps against 100): stage clock_eco_319, a BUFx2, drives two slew buffers far
# apart, and its 124 ps edge reaches them late.
set ::clock_tree_built 1
load_design $build/eco3.odb
foreach corner $corners {
  read_spef -corner $corner $build/eco3.spef
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max

set status [open $reports/eco4_status.txt w]
write_db $build/eco4.odb
set block [ord::get_db_block]
set masters [eco_prepare]
puts $status [format "started at setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CLOCK DRIVERS
# A buffer of the top's register tree whose edge at SS is slower than 80 ps
# becomes a BUFx4 in its place. A resized cell keeps its nets, so their
# extracted wires still time this round's repair.
set slew_limit_ss 80.0
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^(clock_|clkbuf_)} [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
    continue
  }
  set output [get_pins "[$inst getName]/Y"]
  set slew [get_property $output slew_max_rise]
  if {$slew > $slew_limit_ss} {
    puts [format "clock driver %s: %.1f ps at SS, resized to BUFx4" [$inst getName] $slew]
    replace_cell [get_cells [$inst getName]] BUFx4_ASAP7_75t_L
    incr resized
  }
}
puts $status "clock drivers resized: $resized"

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(SDF|DFF)} [[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] getName]]} {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin] [get_property $pin slew_max_rise]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
foreach entry [lrange $arrivals end-4 end] {
  puts [format "late register: %.1f ps, %s, slew %.1f ps" {*}$entry]
}
puts $status [format "registers %.1f to %.1f ps at SS" [lindex $arrivals 0 0] [lindex $arrivals end 0]]

# REPAIR
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# ROUTING
set rerouted [eco_reroute eco4 $masters $status]
if {$rerouted == 0} {
  puts $status "no change, third round's database kept"
} elseif {$rerouted > 0} {
  puts $status "routed clean, $rerouted nets"
}
close $status
