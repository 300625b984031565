# ECO STEPS
# Preparation and routing tail of an ECO round on a routed database. The
# first three rounds (flow/eco.tcl, flow/top_eco3.tcl) still carry these
# steps inline, since both files are inputs of their stages.

# Fill goes, and the masters of the remaining cells are kept, so the round
# can tell new and resized cells from the rest.
proc eco_prepare {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  return $masters
}

# Only new and resized cells move, and their nets are routed again. Returns
# the number of rerouted nets, 0 when nothing changed, or -1 when the router
# gave up; on success the round's database is written.
proc eco_reroute {name masters status} {
  global build reports
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $inst_name]
        && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $masters $inst_name] && [dict get $masters $inst_name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$name: rerouting [dict size $touched] nets"
  if {![dict size $touched]} {
    return 0
  }
  global_route -end_incremental -guide_file $build/$name.guide

  # The router can stop on a pin that it finds no access to (DRT-1231). The
  # round then gives up, and the database it read stands.
  if {[catch {detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1} message]} {
    puts $status "abandoned: $message"
    return -1
  }
  write_db $build/${name}_unfilled.odb
  check_routing $reports/${name}_drc.rpt
  # Each Vt flavour has its own implant, so fill comes in all three.
  filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  report_stage $name
  write_db $build/$name.odb
  return [dict size $touched]
}
