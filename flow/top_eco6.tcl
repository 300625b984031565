source flow/common.tcl
source flow/eco_steps.tcl

# A sixth ECO round, eco6 from eco5, for clock slews that the fifth round
# leaves. Preparation and routing are those of flow/eco_steps.tcl.
set ::clock_tree_built 1
load_design $build/eco5.odb
foreach corner $corners {
  read_spef -corner $corner $build/eco5.spef
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
source flow/top_clock.tcl
source flow/top_eco_clock.tcl

set status [open $reports/eco6_status.txt w]
write_db $build/eco6.odb

set block [ord::get_db_block]
set masters_before [eco_prepare]

# H-TREE SLEW
# An H-tree buffer whose input is over 300 ps at SS gets a repeater of the
# tree's own master on the line from its driver, 0.72 of the way, where the
# two shorter wires and the repeater add up to about the one long wire's
# delay. The driven buffer's own delay still falls with its sharper input
# slew, and no clock balance follows, so such a repeater moves the tiles
# early against the register tree (about 30 ps on compact-4, whose hold then
# failed). The tree's own repeater between feeder and root is there so
# that this step finds nothing to do.
set htree_slew_limit 300.0
set repeat_fraction 0.72
set repeaters 0
foreach pin [get_pins htree_*/A] {
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $htree_slew_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "[get_full_name $pin] has no driver"
  }
  lassign [$driver getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set x [expr {[um $x0] + $repeat_fraction * ([um $x1] - [um $x0])}]
  set y [expr {[um $y0] + $repeat_fraction * ([um $y1] - [um $y0])}]
  set name [free_name htree_repeat]
  buffer_loads $net [list $iterm] $htree_buffer $name $x $y
  puts $status [format "H-tree slew: %s %.1f ps, %s at %.1f %.1f um" [get_full_name $pin] $slew $name $x $y]
  incr repeaters
}
puts $status "H-tree slew: $repeaters repeaters"

# CLOCK-PIN SLEW
# The third round takes 80 ps at SS for the 60 ps at TT, which holds for pins
# whose slew comes from the driver. On a long leaf wire the slew is the
# wire's and reads almost the same at both corners, so 60 ps at SS is the
# bound here. Each such register gets a buffer of its own beside it, as in
# the third round.
set slew_limit_ss 60.0
set slew_stages 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![regexp {^(SDF|DFF)} [[[$iterm getMTerm] getMaster] getName]]
      || [get_property $pin slew_max_rise] <= $slew_limit_ss} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  puts $status [format "clock-pin slew: %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max_rise]]
  buffer_loads [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_L [free_name clock_slew] [um $x] [um $y]
  incr slew_stages
}
puts $status "clock-pin slew: $slew_stages buffers"

# No timing repair follows. The split nets have no extraction in this
# session, which therefore reads the whole long wire ahead of the repeater and
# the tiles about 45 ps late. Repair on that picture put 201 hold buffers on
# paths into the tiles in a first run of this round.

# ROUTING
set rerouted [eco_reroute eco6 $masters_before $status]
if {$rerouted == 0} {
  puts $status "no change, fifth round's database kept"
} elseif {$rerouted > 0} {
  puts $status "routed clean, $rerouted nets"
} else {
  puts $status "fifth round's database kept"
}
close $status
