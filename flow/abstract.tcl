source flow/common.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output.
if {[llength $corners] != 1} {
  error "write the timing view of one corner at a time, not $corners"
}
set corner [lindex $corners 0]

# VIEW CONSTRAINTS
# A timing view counts the clock port's driving cell into every arc, so the
# view is written from a copy of the SDC without it.
set handle [open $sdc_func]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s.*get_ports\s+\{?[a-z_ ]*clk} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "no driving cell on a clock port found in $sdc_func"
}
file mkdir $build/abstract
set view_sdc $build/abstract/view_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle

# CLOCK TRANSITION
# The view's clock port takes the transition that the top's tree delivers at
# the tile clock pins, so that the tile's own tree reads as late as it is in
# the top. Mean of the sixteen pins (rise) on extraction of run top-route-4,
# one session a corner: SS 78.6 ps (58.5 to 111.2), TT 74.5 (54.2 to 106.8),
# FF 73.3 (52.5 to 105.6). A level with no entry keeps an ideal clock edge.
set view_clock_transition {npml_tile {clk {SS 78.6 TT 74.5 FF 73.3}}}

set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $view_sdc
if {[dict exists $view_clock_transition $design]} {
  dict for {port transitions} [dict get $view_clock_transition $design] {
    set_input_transition [dict get $transitions $corner] [get_ports $port]
    puts "clock transition of $port at $corner: [dict get $transitions $corner] ps"
  }
}
set_rc
read_spef $build/final.spef
set_propagated_clock [all_clocks]
# The top's tree supplies the source latency, so the model leaves it out.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract/${design}_$corner.lib

# DERATED CONSTRAINTS
# write_timing_model leaves the SDC's timing derates out, so its setup and hold
# constraints are those of nominal delays: on pm_in at SS they read 38 ps
# easier than the derated paths inside, which the top's derate cannot restore,
# since constraints are not derated. Each constraint is replaced by the derated
# figure of the worst path from its port and edge, with the port's delay and
# the uncertainty at zero, so the top adds only its own uncertainty.
# A port keeps the clock of its own budget, and one that reaches no register
# (an unread AXI address bit) keeps its budget as it is.
set_clock_uncertainty 0 [all_clocks]
foreach port [all_inputs -no_clocks] {
  set paths [find_timing_paths -from $port -path_delay max]
  if {[llength $paths]} {
    set_input_delay 0 -clock [get_property [lindex $paths 0] startpoint_clock] $port
  }
}
proc derated_constraint {port edge check} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] \
    -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set period [get_property [get_property $path endpoint_clock] period]
  return [expr {$check eq "setup" ? $period - $slack : -$slack}]
}
set handle [open $build/abstract/${design}_$corner.lib]
set lines [split [read $handle] "\n"]
close $handle
set patched 0
set unmatched {}
set port ""
set check ""
set edge ""
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> direction]} {
    set edge $direction
  } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.e]+)("\);)} $line -> head value tail]} {
    set derated [derated_constraint $port $edge $check]
    if {$derated eq ""} {
      lappend unmatched "$port $edge $check"
    } else {
      set line [format "%s%.5f%s" $head $derated $tail]
      incr patched
    }
    set edge ""
  }
  lappend output $line
}
if {[llength $unmatched]} {
  error "no derated path for [llength $unmatched] constraints, first [lrange $unmatched 0 3]"
}
set handle [open $build/abstract/${design}_$corner.lib w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "derated constraints: $patched"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
