# ECO CLOCK STAGES
# Sourced after flow/top_clock.tcl, whose procedures it uses. It replaces that
# file's eco_clock_balance, which set stages ahead of leaf buffers and is no
# longer called; the old procedure stays in that file until the top is next
# built from its clock tree, since the file is an input of that stage.

# The first name from prefix_0 on that no instance has
proc free_name {prefix} {
  set block [ord::get_db_block]
  if {![info exists ::free_index($prefix)]} {
    set ::free_index($prefix) 0
  }
  while {[$block findInst ${prefix}_$::free_index($prefix)] ne "NULL"} {
    incr ::free_index($prefix)
  }
  return ${prefix}_$::free_index($prefix)
}

# CLOCK BALANCE ON EXTRACTION
# The ECO sets the clock once more on the routed top's extracted parasitics.
# Global-route estimates of run top-route-4 read the tile clock pins 40 ps and
# the register tree 88 ps later than extraction did, so the balance stage's
# aim did not hold. Flat timing places a tile's flops later behind its clock
# pin than its view does (the view has no derate and no input slew), so the
# window comes from the flat figures in tile_flop_window. Stages are only
# added here, never removed: every new buffer's nets are rerouted by the ECO.
# Returns the number of buffers added.
proc eco_clock_stages {} {
  global tile_flop_window skew_limit skew_window_margin htree_delay_buffer
  set block [ord::get_db_block]
  set added 0
  set stage [stage_delay]
  lassign [top_clock_pins] tile_pins clk_pins axi_pins

  # Tile clock pins: early tiles step towards the latest.
  set before [llength [$block getInsts]]
  tune_tiles $tile_pins htree_$::eco_name
  incr added [expr {[llength [$block getInsts]] - $before}]
  set arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
  lassign $tile_flop_window offset_low offset_high
  set tile_low [expr {[tcl::mathfunc::min {*}$arrivals] + $offset_low}]
  set tile_high [expr {[tcl::mathfunc::max {*}$arrivals] + $offset_high}]
  set width [expr {$skew_limit - $skew_window_margin}]

  # Register tree: stages at the port move every register. The window of the
  # given width holds the tiles' flops and the latest register, and the count
  # leaves the fewest registers before its start.
  set register_arrivals [lmap pin $clk_pins {get_property $pin arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$register_arrivals]
  set high [tcl::mathfunc::max {*}$register_arrivals]
  set shift -1
  for {set count 0} {$count <= 8} {incr count} {
    set start [expr {max($tile_high, $high + $count * $stage) - $width}]
    if {$start > $tile_low} {
      break
    }
    set early 0
    foreach arrival $register_arrivals {
      if {$arrival + $count * $stage < $start} {
        incr early
      }
    }
    if {$shift < 0 || $early < $best_early} {
      set shift $count
      set best_early $early
      set window_low $start
    }
  }
  if {$shift < 0} {
    error [format "tile flops spread %.1f to %.1f ps, wider than the skew window" $tile_low $tile_high]
  }
  set window_high [expr {$window_low + $width}]
  puts [format "clock balance: tile flops %.1f to %.1f ps, registers %.1f to %.1f ps, stages of %.1f ps" \
    $tile_low $tile_high $low $high $stage]
  puts [format "clock balance: %d stages at the port, window %.1f to %.1f ps, %d registers before it" \
    $shift $window_low $window_high $best_early]
  if {$shift} {
    add_stages clk clk_delay $shift
    incr added $shift
  }

  # Leaf nets whose registers still arrive early get stages behind their
  # leaf buffer, as far as their latest register allows. A stage ahead of a
  # leaf buffer reroutes the branch net above it, and on run top-route-5 that
  # moved the branch's other leaves up to 36 ps earlier than the ECO had
  # counted. Behind the leaf buffer, a stage takes the registers of its net
  # and leaves the tree's dummy loads and every wire above it as they are.
  # Stages go in one round at a time, each counted on the timing of the
  # edited netlist, whose new nets carry no wire until they are extracted.
  # A register on a branch net, among other buffers, gets stages of its own.
  set leaf_stages 0
  set register_stages 0
  for {set round 0} {$round < 8} {incr round} {
    set leaves [dict create]
    foreach pin $clk_pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [$iterm getNet] [list $iterm [get_property $pin arrival_max_rise]]
    }
    set round_stages 0
    dict for {net sinks} $leaves {
      set first [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
      set last [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
      if {$first >= $window_low || $last + $stage > $window_high} {
        continue
      }
      # A leaf buffer drives registers alone, beside the tree's dummy loads.
      set driver ""
      set leaf 1
      set registers {}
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
      if {$leaf && $driver ne "" && [$driver findITerm A] ne "NULL"} {
        lassign [$driver getLocation] x y
        buffer_loads $net $registers $htree_delay_buffer [free_name clock_$::eco_name] [um $x] [um $y]
        incr leaf_stages
        incr round_stages
        continue
      }
      foreach sink $sinks {
        lassign $sink iterm arrival
        if {$arrival >= $window_low} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        buffer_loads [$iterm getNet] [list $iterm] $htree_delay_buffer [free_name clock_$::eco_name] [um $x] [um $y]
        incr register_stages
        incr round_stages
      }
    }
    set arrivals [lmap pin $clk_pins {get_property $pin arrival_max_rise}]
    puts [format "clock balance round %d: %d stages, registers %.1f to %.1f ps" $round $round_stages \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if {!$round_stages} {
      break
    }
  }
  incr added [expr {$leaf_stages + $register_stages}]
  set left_early 0
  foreach pin $clk_pins {
    if {[get_property $pin arrival_max_rise] < $window_low} {
      incr left_early
    }
  }
  puts "clock balance: $leaf_stages stages behind leaf buffers, $register_stages ahead of single registers, $left_early registers left early"

  # The AXI registers follow the core registers, as the edited netlist
  # times them.
  set stages [llength [chain_stages axi_clk axi_delay]]
  set target [mean_arrival $clk_pins]
  set count [expr {int(floor(($target - [mean_arrival $axi_pins]) / $stage + 0.5))}]
  puts [format "clock balance: axi registers at %.1f ps against %.1f, %d stages at the port" \
    [mean_arrival $axi_pins] $target [expr {max(0, $count)}]]
  if {$count > 0} {
    add_stages axi_clk axi_delay $count
    incr added $count
  }
  puts "clock balance: $added buffers"
  return $added
}
