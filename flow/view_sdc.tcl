source flow/common.tcl

# One mode's constraints, as they stand on the finished netlist
set ::clock_tree_built 1
load_design $build/final.odb
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_SDC)
