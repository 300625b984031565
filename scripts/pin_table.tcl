read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Simple reStructuredText table, columns as wide as their widest cell
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines {}
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] "\n"]
}

# Bits in descending ranges, [12:2], [1:0]
proc bit_ranges {bits} {
  set bits [lsort -integer -decreasing -unique $bits]
  set ranges {}
  set high [lindex $bits 0]
  set low $high
  foreach bit [lrange $bits 1 end] {
    if {$bit == $low - 1} {
      set low $bit
      continue
    }
    lappend ranges [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
    set high $bit
    set low $bit
  }
  lappend ranges [expr {$high == $low ? "\[$high\]" : "\[$high:$low\]"}]
  return [join $ranges ", "]
}

# SIGNAL PINS
# Each pin is placed by its centre along the edge it touches: y on the west
# and east edges, x on the south and north edges, from the die's lower left.
set cluster_gap 10.0            ;# um along an edge that starts a new row for the same port
set groups {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set bit {}
  set port $name
  regexp {^(.*)\[(\d+)\]$} $name -> port bit
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "pin of $name on $layer touches no die edge"
      }
      if {$edge in {west east}} {
        set place [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      } else {
        set place [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      }
      dict lappend groups [list $edge $port $layer] [list $place $bit [$term getIoType]]
    }
  }
}

set rows {}
dict for {key pins} $groups {
  lassign $key edge port layer
  set cluster {}
  set previous {}
  foreach pin [concat [lsort -real -index 0 $pins] [list {}]] {
    if {$cluster ne {} && ($pin eq {} || [lindex $pin 0] - $previous > $cluster_gap)} {
      set bits [lsearch -all -inline -not [lmap entry $cluster {lindex $entry 1}] {}]
      set label [expr {[llength $bits] ? "$port[bit_ranges $bits]" : $port}]
      set direction [string tolower [lindex $cluster 0 2]]
      lappend rows [list [lsearch {west east south north} $edge] [lindex $cluster 0 0] \
        [list $edge $label $direction [llength $cluster] $layer \
          [format %.3f [lindex $cluster 0 0]] [format %.3f [lindex $cluster end 0]]]]
      set cluster {}
    }
    if {$pin ne {}} {
      lappend cluster $pin
      set previous [lindex $pin 0]
    }
  }
}
set rows [lmap row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {lindex $row 2}]
set pin_rows [llength $rows]
set pin_table [rst_table {edge port direction pins layer from to} $rows]

# SUPPLY PINS
set rows {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getDX] > [$box getDY]} {
        error "supply pin of [$term getName] at ([um [$box xMin]], [um [$box yMin]]) is not an upright strap"
      }
      dict lappend straps [[$box getTechLayer] getName] \
        [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [um [$box getDX]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  dict for {layer boxes} $straps {
    set boxes [lsort -real -index 0 $boxes]
    set count [llength $boxes]
    set first [lindex $boxes 0 0]
    set last [lindex $boxes end 0]
    set pitch [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    lappend rows [list [$term getName] $layer $count [format %.3f [lindex $boxes 0 1]] [format %.3f $pitch] \
      [format %.3f $first] [format %.3f $last] [format "%.3f to %.3f" [lindex $boxes 0 2] [lindex $boxes 0 3]]]
  }
}
set supply_rows [llength $rows]
set supply_table [rst_table {net layer straps width pitch "first x" "last x" y} [lsort -index 0 $rows]]

# SRAMS
# The cell origin is where the GDS places the SRAM cell's own (0, 0).
set tile_master npml_tile
set def_orientation {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $tile_master} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  set orientation [$inst getOrient]
  lappend rows [list [string map {\\ {}} [$inst getName]] [$master getName] "$orientation ([dict get $def_orientation $orientation])" \
    [format "%.3f, %.3f" [um [$box xMin]] [um [$box yMin]]] [format "%.3f, %.3f" [um $origin_x] [um $origin_y]] \
    [format "%.3f x %.3f" [um [$master getWidth]] [um [$master getHeight]]]]
}
if {![llength $rows]} {
  error "no macro other than $tile_master in the database"
}
set sram_table [rst_table {instance master orientation "lower left" "cell origin" size} [lsort -index 0 $rows]]

set handle [open $::env(PIN_OUT) w]
puts $handle ".. Signal pins\n\n$pin_table\n\n.. Supply pins\n\n$supply_table\n\n.. SRAMs\n\n$sram_table"
close $handle
puts "rows: $pin_rows signal, $supply_rows supply, [llength $rows] SRAM"
