# OUTLINE
# The die outline is a parameter of the flow (make OUTLINE=NAME, built under
# build/NAME). Both levels' configurations source this file for the tile's
# size and the array order; the top's own settings of each outline (strips,
# SRAM stacks, pin bands) are in flow/ashfall_npml.cfg.tcl.
#
#   square   release 1.0: square tiles (73.44 x 72.36 um) in a 438.75 x 351.0 um
#            die, whose west and east strips are 53.9 um wide.
#   compact  plan A of the compact outline (doc/plan.rst, section "Compact
#            outline"): tiles of 81.00 x 64.80 um in a 398.25 x 318.60 um die.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "square"}]

# Array position of each trellis state, row 0 at the north, column 0 at the
# west
switch -- $outline {
  square {
    # A near-square core sized from the synthesized cells
    set tile_core_size {}
    set tile_array {
      {9 6 5 7}
      {10 4 14 13}
      {8 11 1 15}
      {2 0 3 12}
    }
  }
  compact {
    # Core 78.84 x 62.64 um (73 x 58 steps of 1.08 um), 58.0% of the
    # synthesized cells, outline 81.00 x 64.80 um. The order is the one that
    # scripts/tile_order.py finds for these pitches: worst path-metric edge
    # 270.9 um pin to pin.
    set tile_core_size {78.84 62.64}
    set tile_array {
      {9 10 2 8}
      {6 1 4 0}
      {5 14 11 12}
      {7 13 15 3}
    }
  }
  default {
    error "unknown outline $outline (square or compact)"
  }
}
