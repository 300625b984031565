# CLOCK BALANCE
# Delay chains of BUFx2 sit between a clock port and the root of its register
# tree. The clock tree stage builds them on placement parasitics, and global
# routing trims or extends them once the H-tree's real layers are known.
set htree_buffer BUFx12_ASAP7_75t_L
set htree_delay_buffer BUFx2_ASAP7_75t_L

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Mean arrival in ps over a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A buffer at x, y (um) that takes over the loads of net, which then drives
# only the buffer. Returns the buffer's output net.
proc buffer_loads {net loads master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

# The tiles' flops, as the tile's timing view places them behind its clock pin:
# halfway between the earliest and the latest register of the tile's tree.
proc tile_insertion {view_path} {
  set handle [open $view_path]
  set view [read $handle]
  close $handle
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $view -> value]} {
      error "no ${kind}_clock_tree_path in $view_path"
    }
    set path($kind) $value
  }
  return [list $path(min) $path(max) [expr {($path(min) + $path(max)) / 2.0}]]
}

# Chain stages of a port, nearest the port first
proc chain_stages {port_name prefix} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set stages {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match ${prefix}_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend stages $next
    set net [[$next findITerm Y] getNet]
  }
  return $stages
}

# Stages go in at the port end of a chain. A stage of the H-tree's chain takes
# over the H-tree's head alone, and any other stage every other load.
proc add_stages {port_name prefix count} {
  global htree_delay_buffer
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  lassign [[$block findBTerm $port_name] getFirstPinLocation] found x y
  set htree [expr {$prefix eq "htree_delay"}]
  for {set added 0} {$added < $count} {incr added} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[string match htree_* [[$iterm getInst] getName]] == $htree} {
        lappend loads $iterm
      }
    }
    set index [llength [chain_stages $port_name $prefix]]
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    buffer_loads $port_net $loads $htree_delay_buffer ${prefix}_$index [expr {[um $x] + 4.0 + $index % 20}] \
      [expr {[um $y] + ($htree ? -1.0 : 1.0)}]
  }
}

# Stages come out at the port end too.
proc remove_stages {port_name prefix count} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  foreach stage [lrange [chain_stages $port_name $prefix] 0 [expr {$count - 1}]] {
    set output [[$stage findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $stage} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
  }
}

proc set_stages {port_name prefix count} {
  set now [llength [chain_stages $port_name $prefix]]
  if {$count > $now} {
    add_stages $port_name $prefix [expr {$count - $now}]
  } elseif {$count < $now} {
    remove_stages $port_name $prefix [expr {$now - $count}]
  }
}

# Delay of one stage inside a chain, where it drives the next stage. The last
# stage drives a tree's root and is slower, so it is left out, and until some
# chain has two stages the delay of one BUFx2 driving another at SS stands in.
set chain_stage_estimate 20.0
proc stage_delay {} {
  foreach {port_name prefix} {clk clk_delay clk htree_delay axi_clk axi_delay} {
    set stages [chain_stages $port_name $prefix]
    if {[llength $stages] >= 2} {
      set first [get_pins [[lindex $stages 0] getName]/A]
      set last [get_pins [[lindex $stages end] getName]/A]
      return [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / ([llength $stages] - 1)}]
    }
  }
  return $::chain_stage_estimate
}

# TILE CLOCK PINS
# On routes the tiles' branches still differ by their layers. Each tile that
# arrives earlier than the latest by half a stage or more gets delay stages
# ahead of its own H-tree buffer. Returns the tile pins' expected mean arrival
# after the edit.
proc tune_tiles {tile_pins {prefix htree_tune}} {
  global htree_delay_buffer
  set block [ord::get_db_block]
  set stage [stage_delay]
  set arrivals [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set sum 0.0
  set added 0
  foreach pin $tile_pins arrival $arrivals {
    set count [expr {int(floor(($latest - $arrival) / $stage + 0.5))}]
    set tile [get_name [get_cells -of_objects $pin]]
    set driver [$block findInst htree_$tile]
    if {$driver eq "NULL"} {
      error "no H-tree buffer htree_$tile"
    }
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [$driver findITerm A]
      buffer_loads [$input getNet] [list $input] $htree_delay_buffer ${prefix}_${tile}_$index [um $x] [um $y]
      incr added
    }
    set sum [expr {$sum + $arrival + $count * $stage}]
  }
  puts [format "tile clock pins: %d delay stages of %.1f ps, latest %.1f ps" $added $stage $latest]
  return [expr {$sum / [llength $tile_pins]}]
}

# CORE CLOCK
# The top's core registers move against the tiles' flops by the difference of
# two chains at the clock port, clk_delay ahead of the register tree and
# htree_delay ahead of the H-tree's feeder. The register tree always keeps one
# stage, so that the port never drives the tree and the feeder together and
# the tile clock pins do not move with the register chain. Returns the
# registers' expected arrival after the edit.
proc balance_core {clk_pins target} {
  set registers [llength [chain_stages clk clk_delay]]
  set htree [llength [chain_stages clk htree_delay]]
  set stage [stage_delay]
  set mean [mean_arrival $clk_pins]
  set shift [expr {int(floor(($target - $mean) / $stage + 0.5))}]
  set difference [expr {$registers - $htree + $shift}]
  if {$difference >= 1} {
    set new_registers $difference
    set new_htree 0
  } else {
    set new_registers 1
    set new_htree [expr {1 - $difference}]
  }
  puts [format "core clock: registers at %.1f ps against %.1f, stages of %.1f ps, clk_delay %d to %d, htree_delay %d to %d" \
    $mean $target $stage $registers $new_registers $htree $new_htree]
  set_stages clk clk_delay $new_registers
  set_stages clk htree_delay $new_htree
  return [expr {$mean + ($new_registers - $registers) * $stage}]
}

# AXI CLOCK
# The AXI registers aim at the core registers through a chain at their port.
proc balance_axi {axi_pins target} {
  set stages [llength [chain_stages axi_clk axi_delay]]
  set stage [stage_delay]
  set mean [mean_arrival $axi_pins]
  set count [expr {max(0, $stages + int(floor(($target - $mean) / $stage + 0.5)))}]
  puts [format "axi clock: registers at %.1f ps against %.1f, stages of %.1f ps, axi_delay %d to %d" \
    $mean $target $stage $stages $count]
  set_stages axi_clk axi_delay $count
}

# Tile clock pins and the top's own register clock pins of each clock
proc top_clock_pins {} {
  global tile_master
  set block [ord::get_db_block]
  set tile_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tile_pins [get_pins [string map {\\ {}} [$inst getName]]/clk]
    }
  }
  set clk_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match SDFH* [[[[sta::sta_to_db_pin $pin] getMTerm] getMaster] getName]]} {
      lappend clk_pins $pin
    }
  }
  set axi_pins [all_registers -clock axi_clk -clock_pins]
  return [list $tile_pins $clk_pins $axi_pins]
}

proc report_tile_pins {tile_pins} {
  foreach pin $tile_pins {
    puts [format "  %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

proc report_clock_balance {tile_pins tile_offset clk_pins axi_pins} {
  set arrivals [lsort -real [lmap pin $tile_pins {get_property $pin arrival_max_rise}]]
  puts [format "tile clock pins %.1f to %.1f ps (spread %.1f), tile flops at %.1f, top clk registers at %.1f, axi registers at %.1f" \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {[mean_arrival $tile_pins] + $tile_offset}] [mean_arrival $clk_pins] [mean_arrival $axi_pins]]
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
proc eco_clock_balance {} {
  global tile_flop_window skew_limit skew_window_margin htree_delay_buffer
  set block [ord::get_db_block]
  set added 0
  set stage [stage_delay]
  lassign [top_clock_pins] tile_pins clk_pins axi_pins

  # Tile clock pins: early tiles step towards the latest.
  set before [llength [$block getInsts]]
  tune_tiles $tile_pins htree_eco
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

  # Leaf nets whose registers still arrive early get stages ahead of their
  # leaf buffer, as far as their latest register allows. A register on a
  # branch net, among other buffers, gets stages of its own.
  set leaves [dict create]
  foreach pin $clk_pins arrival $register_arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] [list $iterm [expr {$arrival + $shift * $stage}]]
  }
  set leaf_stages 0
  set register_stages 0
  set left_early 0
  dict for {net sinks} $leaves {
    set first [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
    set last [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    if {$first >= $window_low} {
      continue
    }
    # A leaf buffer drives registers alone, beside the tree's dummy loads.
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
        set leaf 0
      }
    }
    if {$leaf && $driver ne "" && [$driver findITerm A] ne "NULL"} {
      set count [expr {min(int(ceil(($window_low - $first) / $stage)), int(floor(($window_high - $last) / $stage)))}]
      if {$count <= 0} {
        incr left_early
        continue
      }
      lassign [$driver getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set input [$driver findITerm A]
        buffer_loads [$input getNet] [list $input] $htree_delay_buffer clock_eco_$added [um $x] [um $y]
        incr added
        incr leaf_stages
      }
      continue
    }
    foreach sink $sinks {
      lassign $sink iterm arrival
      if {$arrival >= $window_low} {
        continue
      }
      set count [expr {int(ceil(($window_low - $arrival) / $stage))}]
      lassign [[$iterm getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        buffer_loads [$iterm getNet] [list $iterm] $htree_delay_buffer clock_eco_$added [um $x] [um $y]
        incr added
        incr register_stages
      }
    }
  }
  puts "clock balance: $leaf_stages stages ahead of leaf buffers, $register_stages ahead of single registers, $left_early leaf nets left early"

  # The AXI registers follow the core registers.
  set stages [llength [chain_stages axi_clk axi_delay]]
  set target [expr {[mean_arrival $clk_pins] + $shift * $stage}]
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
