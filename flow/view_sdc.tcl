source flow/common.tcl

# One mode's constraints, as they stand on the finished netlist
set ::clock_tree_built 1
load_design $build/final.odb
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)

# write_sdc orders the derates of library cells by address, which changes from
# run to run. Each run of them is sorted so that a rebuilt view repeats.
set handle [open $::env(VIEW_SDC)]
set lines [split [read -nonewline $handle] \n]
close $handle

set sorted {}
set derates {}
foreach line $lines {
  if {[string match {set_timing_derate *get_lib_cells*} $line]} {
    lappend derates $line
    continue
  }
  lappend sorted {*}[lsort $derates] $line
  set derates {}
}
lappend sorted {*}[lsort $derates]

set handle [open $::env(VIEW_SDC) w]
puts $handle [join $sorted \n]
close $handle
