source flow/common.tcl

read_verilog $build/synth.v
link_design $design
read_sdc $sdc_func
set_dont_use $dont_use

# OUTLINE
# The core is a whole number of 1.08 um steps (4 rows, 20 sites) a side: the
# outline's own size where flow/outline.tcl gives one, else a near-square core
# at the starting utilization of the synthesized cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set step 1.08
if {[llength $tile_core_size]} {
  lassign $tile_core_size core_width core_height
  foreach side [list $core_width $core_height] {
    if {abs($side / $step - round($side / $step)) > 1e-6} {
      error "core side $side um is not a whole number of $step um steps"
    }
  }
} else {
  set core_width [expr {$step * ceil(sqrt($cell_area / $core_utilization * $core_aspect) / $step)}]
  set core_height [expr {$step * ceil($cell_area / $core_utilization / $core_width / $step)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set handle [open $reports/floorplan.txt w]
puts $handle "synthesized cell area [format %.1f $cell_area] um2"
puts $handle "core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.3f [expr {$cell_area / $core_width / $core_height}]]"
puts $handle "die [format %.3f $die_width] x [format %.3f $die_height] um"
close $handle

# TAPS
# The platform's rule: a tap in every row at most 25 um apart, and one at each row end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# Spans are fractions of an edge, counted from its south or west end.
proc edge_pins {edge from to patterns} {
  global die_width die_height
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set pins [get_ports $patterns]
  set_io_pin_constraint -pin_names $pins -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}

# The clock pin sits at the middle of the north edge of every tile, where the
# top's H-tree ends.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -pin_size {0.024 0.2} \
  -force_to_die_boundary

# Samples, tap levels and the sector flags arrive from the distribution tree
# of the west strip, with reset and scan entry.
edge_pins left 0.05 0.38 {smp_* cfg_* set_swap tile_state*}
edge_pins left 0.64 0.80 {rst_n scan_en scan_in*}

# Each predecessor input faces where its drivers sit in the tile array, on
# average over the sixteen tiles: tile (s >> 2) + 4j drives pm_in_j of tile s.
# This gives south, north, west and east for j = 0 to 3, so the compare logic
# sits in the middle with equal reach to all four.
set position {}
foreach row $tile_array y {0 -1 -2 -3} {
  foreach state $row x {0 1 2 3} {
    dict set position $state [list $x $y]
  }
}
set spans {top {0.56 0.74} bottom {0.42 0.58} left {0.42 0.58} right {0.42 0.58}}
set used {}
foreach j {0 1 2 3} {
  set dx 0
  set dy 0
  for {set state 0} {$state < 16} {incr state} {
    lassign [dict get $position [expr {($state >> 2) + 4 * $j}]] source_x source_y
    lassign [dict get $position $state] x y
    incr dx [expr {$source_x - $x}]
    incr dy [expr {$source_y - $y}]
  }
  if {abs($dx) > abs($dy)} {
    set edge [expr {$dx > 0 ? "right" : "left"}]
  } else {
    set edge [expr {$dy > 0 ? "top" : "bottom"}]
  }
  if {$edge in $used} {
    error "pm_in_$j and another predecessor input both face the $edge edge"
  }
  lappend used $edge
  puts "pm_in_$j: mean source offset ($dx, $dy) tiles / 16, $edge edge"
  edge_pins $edge {*}[dict get $spans $edge] pm_in_${j}*
}

# pm_out feeds four tiles in all four directions (their mean offset is zero),
# so it goes east beside pm_obs, which heads with the decisions for the east
# strip. The two metric copies then share one corner of the compare logic.
edge_pins right 0.62 0.80 {pm_out*}
edge_pins right 0.10 0.38 {pm_obs* dec_out*}
edge_pins right 0.84 0.94 {scan_out*}

# The set chains run mostly down the columns: in from the north, out to the south.
edge_pins top 0.08 0.42 {set_in* set_shift set_copy}
edge_pins bottom 0.08 0.40 {set_out*}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build/floorplan.odb
