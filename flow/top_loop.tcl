# As a stage of its own, on placement parasitics; the route stage sources it
# on global-route parasitics with its own report.
if {![info exists loop_report]} {
  source flow/common.tcl
  load_design $build/place.odb
  estimate_parasitics -placement
  set loop_report $reports/loop_wires.txt
}

# PATH-METRIC WIRES
# Tile s drives pm_in_j of tile 4 (s mod 4) + j. The wire delay of an edge is
# the worst bit's arrival at pm_in less its arrival at pm_out, repeaters
# included, at the slow corner with the late derate.
set edges {}
for {set source 0} {$source < 16} {incr source} {
  for {set j 0} {$j < 4} {incr j} {
    set sink [expr {4 * ($source % 4) + $j}]
    set worst -1
    for {set bit 0} {$bit < 12} {incr bit} {
      set from [get_pins "u_tile_$source/pm_out\[$bit\]"]
      set to [get_pins "u_tile_$sink/pm_in_[expr {$source / 4}]\[$bit\]"]
      set delay [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
      set delay [expr {max($delay, [get_property $to arrival_max_fall] - [get_property $from arrival_max_fall])}]
      set worst [expr {max($worst, $delay)}]
    }
    lappend edges [list $source $sink [expr {$source / 4}] $worst]
  }
}

set handle [open $loop_report w]
puts $handle "source  sink  port     wire (ps)"
foreach edge [lsort -real -decreasing -index 3 $edges] {
  lassign $edge source sink port delay
  puts $handle [format "%6d  %4d  pm_in_%d  %9.1f" $source $sink $port $delay]
}
lassign [lindex [lsort -real -decreasing -index 3 $edges] 0] source sink port delay
puts $handle [format "worst edge u_tile_%d to u_tile_%d pm_in_%d: %.1f ps against %d ps, margin %.1f ps" \
  $source $sink $port $delay $loop_wire_budget [expr {$loop_wire_budget - $delay}]]
close $handle
puts [read [open $loop_report]]
