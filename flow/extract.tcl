source flow/common.tcl

# A routed database, route unless named: the top's second ECO round reads eco.
set extract_input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "route"}]
read_db $build/$extract_input.odb

# The kit has one set of extraction rules, so every corner shares the SPEF.
# This session writes no database, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$extract_input.spef
