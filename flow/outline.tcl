# OUTLINE
# The die outline is a parameter of the flow (make OUTLINE=NAME, built under
# build/NAME). Both levels' configurations source this file for the tile's
# size and the array order; the top's own settings of each outline (strips,
# SRAM stacks, pin bands) are in flow/ashfall_npml.cfg.tcl.
#
#   square   release 1.0: square tiles (73.44 x 72.36 um) in a 438.75 x 351.0 um
#            die, whose west and east strips are 53.9 um wide.
#   compact  the compact outline (doc/plan.rst, section "Compact outline"):
#            tiles of 82.08 x 64.80 um in a 398.25 x 318.60 um die.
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
    # Core 79.92 x 62.64 um (74 x 58 steps of 1.08 um), outline 82.08 x
    # 64.80 um: 58.5% once the flops are scan flops, as in release 1.0. The
    # order is the one that scripts/tile_order.py finds for these pitches:
    # worst path-metric edge 273.0 um pin to pin.
    set tile_core_size {79.92 62.64}
    set tile_array {
      {9 6 7 5}
      {10 4 14 13}
      {2 8 1 3}
      {0 11 12 15}
    }
  }
  default {
    error "unknown outline $outline (square or compact)"
  }
}
