source flow/common.tcl
source flow/eco_steps.tcl

# A third ECO round, eco3 from eco2, for the clock checks of sign-off that the
# second round does not measure. Run top-route-6 failed two of them:
# * clock-pin slew at TT above 60 ps at four registers, which hang on long
#   branch nets of the register tree (up to 199.8 ps, already so on route);
# * registers on port paths more than 62.5 ps (5% of the period) from their
#   mean, at every corner (thru_out_valid, 65.4 ps at SS).
# Preparation and routing are those of flow/eco_steps.tcl.
set ::clock_tree_built 1
load_design $build/eco2.odb
foreach corner $corners {
  read_spef -corner $corner $build/eco2.spef
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
source flow/top_clock.tcl
source flow/top_eco_clock.tcl
set eco_name eco3

set status [open $reports/eco3_status.txt w]
write_db $build/eco3.odb

set block [ord::get_db_block]
set masters_before [eco_prepare]

# CLOCK-PIN SLEW
# This session times SS and FF, and a pin whose slew at SS is over 80 ps is
# taken as over the 60 ps at TT: on top-route-6 the clock pins at 72 ps at SS
# passed at TT, and those of the long branch nets read about the same at
# every corner. Each such register gets a buffer of its own beside it, which
# drives its pin with a sharp edge. The tiles' clock pins are left as they
# are: their views assume the slew that the tree gives them.
set slew_limit_ss 80.0
set slew_stages 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![regexp {^(SDF|DFF)} [[[$iterm getMTerm] getMaster] getName]]
      || [get_property $pin slew_max_rise] <= $slew_limit_ss} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  puts [format "clock-pin slew: %s %.1f ps" [get_full_name $pin] [get_property $pin slew_max_rise]]
  buffer_loads [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_L [free_name clock_slew] [um $x] [um $y]
  incr slew_stages
}
puts $status "clock-pin slew: $slew_stages buffers"

# PORT REGISTERS
# The registers that ports feed or read must lie within 62.5 ps of their own
# mean. The latest cannot move earlier, so the mean moves later: each round,
# every leaf with a port register below the mean gets a stage behind its leaf
# buffer (as the ECO's clock stages do), unless a register of the leaf would
# pass the latest register of the tree. 52 ps leaves 10 ps for the
# difference between this session's arrivals and sign-off's.
set port_limit 52.0
proc port_registers {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(SDF|DFF)} [[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] getName]]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set pins [dict create]
  foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set point [expr {$side eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set name [get_full_name [get_cells -of_objects $point]]
      if {[dict exists $registers $name]} {
        dict set pins $name [dict get $registers $name]
      }
    }
  }
  return [dict values $pins]
}
set port_pins [port_registers clk]
set tree_latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(SDF|DFF)} [[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] getName]]} {
    set tree_latest [expr {max($tree_latest, [get_property $pin arrival_max_rise])}]
  }
}
set port_stages 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "port registers round %d: %d registers, mean %.1f ps, latest %.1f ps, earliest %.1f ps" \
    $round [llength $port_pins] $mean $latest [tcl::mathfunc::min {*}$arrivals]]
  if {$latest - $mean <= $port_limit} {
    break
  }
  # Every leaf that holds a port register below the mean takes a stage.
  set leaves [dict create]
  foreach pin $port_pins arrival $arrivals {
    if {$arrival < $mean} {
      dict set leaves [[sta::sta_to_db_pin $pin] getNet] 1
    }
  }
  set added 0
  foreach net [dict keys $leaves] {
    set driver ""
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $iterm
      } elseif {![string match clkload* [$inst getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set leaf_latest [tcl::mathfunc::max {*}[lmap iterm $registers \
      {get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise}]]
    if {$leaf_latest + 25.0 > $tree_latest} {
      continue
    }
    lassign [$driver getLocation] x y
    buffer_loads $net $registers $htree_delay_buffer [free_name clock_port] [um $x] [um $y]
    incr added
  }
  incr port_stages $added
  if {!$added} {
    puts "port registers: no leaf left to move"
    break
  }
}
puts $status "port registers: $port_stages stages, latest [format %.1f $latest] ps against a mean of [format %.1f $mean]"

# REPAIR
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# ROUTING
# Only new and resized cells move, and their nets are routed again.
set rerouted [eco_reroute eco3 $masters_before $status]
if {$rerouted == 0} {
  puts $status "no change, second round's database kept"
} elseif {$rerouted > 0} {
  puts $status "routed clean, $rerouted nets"
} else {
  puts $status "second round's database kept"
}
close $status
