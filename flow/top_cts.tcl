source flow/common.tcl

load_design $build/place.odb
set block [ord::get_db_block]
set db [ord::get_db]

source flow/top_clock.tcl

# CLOCK OF EACH REGISTER
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict set clock_of [string map {\\ {}} [get_full_name $pin]] [get_name $clock]
  }
}

# MACRO CLOCK PINS
# SRAM clock pins come off before the tree is built and join the register tree
# afterwards; on a macro tree of their own they run far ahead of the registers.
# The tile clock pins come off too: they get an H-tree of their own.
set detached {}
foreach entry $cts_macro_clock_pins {
  lassign [split $entry /] master_name pin_name
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set iterm [$inst findITerm $pin_name]
      set pin_path [string map {\\ {}} [$inst getName]]/$pin_name
      if {![dict exists $clock_of $pin_path]} {
        error "$pin_path is on no clock"
      }
      lappend detached [list $iterm [dict get $clock_of $pin_path]]
      $iterm disconnect
      incr found
    }
  }
  if {!$found} {
    error "no $master_name to take off the clock"
  }
}
set clock_port_net [[$block findBTerm clk] getNet]
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clock_port_net} {
      error "[$inst getName]/clk is not on the clock port's net"
    }
    $iterm disconnect
    lappend tile_pins $iterm
  }
}
if {[llength $tile_pins] != 16} {
  error "expected 16 tile clock pins, found [llength $tile_pins]"
}

# REGISTER TREES
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Each SRAM clock pin gets a buffer of its own beside the nearest register's
# leaf buffer, on that buffer's input net, so that it arrives with the
# registers without loading their leaf net.
set register_clocks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set pin_path [string map {\\ {}} [$inst getName]]/CLK
    if {[$clock_pin getNet] ne "NULL" && [dict exists $clock_of $pin_path]} {
      dict lappend register_clocks [dict get $clock_of $pin_path] $clock_pin
    }
  }
}
set macro_clock_buffers 0
foreach entry $detached {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best inf
  foreach clock_pin [dict get $register_clocks $clock] {
    lassign [[$clock_pin getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $clock_pin
    }
  }
  set leaf_driver ""
  foreach other [[$nearest getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_driver [$other getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    error "no leaf buffer drives [[$nearest getInst] getName]"
  }
  lassign [[$nearest getInst] getLocation] lx ly
  set name macro_clock_buffer_$macro_clock_buffers
  buffer_loads [[$leaf_driver findITerm A] getNet] {} [[$leaf_driver getMaster] getName] $name [um $lx] [um $ly]
  $iterm connect [[[$block findInst $name] findITerm Y] getNet]
  incr macro_clock_buffers
}
puts "SRAM clock pins on $macro_clock_buffers buffers of their own"

# TILE H-TREE
# Every tile is R0 on a regular grid, so the 16 clock pins form a 4 x 4 grid.
# A feeder at the clock port drives a root at their centre through a repeater
# halfway, the root one buffer at the centre of each quadrant, and each of
# those its four tiles. The port lies about 200 um from the centre, and under
# M8 straps at 5.4 um that one wire gave the root an input slew of 341.8 ps at
# SS (at most 320), so the repeater is part of the tree that the latency
# balance sees.
# Every branch is a net of its own from a buffer at the branch point: a net
# with several sinks is routed as a Steiner tree, whose shared trunk put 51 ps
# between the tiles of one quadrant on global routes.
set points {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $iterm [um $x] [um $y]]
}
proc centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
lassign [centre $points] root_x root_y
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set feeder_net [buffer_loads $clock_port_net {} $htree_buffer htree_feeder [expr {[um $port_x] + 2.0}] [um $port_y]]
set repeat_net [buffer_loads $feeder_net {} $htree_buffer htree_repeat \
  [expr {([um $port_x] + 2.0 + $root_x) / 2.0}] [expr {([um $port_y] + $root_y) / 2.0}]]
set root_net [buffer_loads $repeat_net {} $htree_buffer htree_root $root_x $root_y]
foreach {west north} {1 1 1 0 0 1 0 0} {
  set quadrant {}
  foreach point $points {
    if {([lindex $point 1] < $root_x) == $west && ([lindex $point 2] > $root_y) == $north} {
      lappend quadrant $point
    }
  }
  if {[llength $quadrant] != 4} {
    error "quadrant $west $north holds [llength $quadrant] tile clock pins"
  }
  lassign [centre $quadrant] x y
  set branch_net [buffer_loads $root_net {} $htree_buffer htree_r${west}${north} $root_x $root_y]
  set quadrant_net [buffer_loads $branch_net {} $htree_buffer htree_q${west}${north} $x $y]
  foreach point $quadrant {
    set iterm [lindex $point 0]
    buffer_loads $quadrant_net [list $iterm] $htree_buffer htree_[[$iterm getInst] getName] $x $y
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# LATENCY BALANCE
# The tiles' own tree puts their flops behind the clock pin by the insertion
# delay that their timing view states, and the top's registers aim at the
# middle of that range. The AXI clock is edge aligned with the core clock, so
# its registers aim at the core registers. Delay chains sit at the root of the
# earlier tree.
lassign [tile_insertion $build/lib/${tile_master}_[lindex $corners 0].lib] tile_earliest tile_latest tile_offset
lassign [top_clock_pins] tile_pin_names clk_pins axi_pins
puts [format "tile tree %.1f to %.1f ps" $tile_earliest $tile_latest]
report_clock_balance $tile_pin_names $tile_offset $clk_pins $axi_pins
add_stages clk clk_delay 1
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[mean_arrival $tile_pin_names] + $tile_offset}]
  if {abs($target - [mean_arrival $clk_pins]) < [stage_delay] / 2} {
    break
  }
  balance_core $clk_pins $target
  estimate_parasitics -placement
}
for {set round 0} {$round < 3} {incr round} {
  set target [mean_arrival $clk_pins]
  if {abs($target - [mean_arrival $axi_pins]) < [stage_delay] / 2} {
    break
  }
  balance_axi $axi_pins $target
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_balance $tile_pin_names $tile_offset $clk_pins $axi_pins

# PORT BUDGETS
# The port delays count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
tee -quiet -file $reports/cts_skew.txt [list report_clock_skew]
tee -quiet -file $reports/cts_hold.txt [list report_checks -path_delay min -corner [lindex $corners end] \
  -group_path_count 5 -endpoint_path_count 1 -digits 1]
write_db $build/cts.odb
