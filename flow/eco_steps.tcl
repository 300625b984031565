# ECO STEPS
# Preparation and routing tail of every ECO round on a routed database
# (flow/eco.tcl, flow/top_eco3.tcl, flow/top_eco4.tcl).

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
  if {![eco_detailed_route $name $status]} {
    return -1
  }
  return [dict size $touched]
}

# ROUTER RUNS
# The router can stop on a pin that it finds no access to (DRT-1231), as the
# first round of run top-route-9 did in its third iteration, at the data pin
# of an AXI register. The net of that pin then loses its wires, and the
# router runs again in a session of its own (flow/eco_route.tcl), at most
# three more times. Returns 1 once the round's database is written, or 0
# when the round gives up and the database it read stands.
proc eco_detailed_route {name status} {
  global build reports
  if {![catch {detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1} message]} {
    eco_finish $name -global_routing
    return 1
  }
  set log $reports/$name.log
  set released {}
  for {set run 2} {$run <= 4} {incr run} {
    set pins {}
    foreach pin [eco_unreached_pins $log] {
      if {$pin ni $released} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      puts $status "abandoned after router run [expr {$run - 1}]: $message"
      return 0
    }
    puts $status "router run [expr {$run - 1}] stopped on DRT-1231 at [join $pins {, }]"
    foreach pin $pins {
      puts $status "  [eco_release_pin $pin]"
      lappend released $pin
    }
    write_db $build/${name}_pending.odb
    set log $reports/${name}_route$run.log
    set ::env(ECO_NAME) $name
    if {![catch {exec openroad -exit -no_init flow/eco_route.tcl >& $log}]} {
      puts $status "router run $run in its own session ($log) routed clean"
      return 1
    }
    set message "router run $run failed, see $log"
  }
  puts $status "abandoned after router run 4: $message"
  return 0
}

proc eco_unreached_pins {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The router prints a pin as cell/terminal, with the cell's name as the
# database holds it.
proc eco_release_pin {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set cell_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "no cell $cell_name for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on pin $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return "net [$net getName] loses its wires"
}

# Fill comes in all three Vt flavours, since each has its own implant.
proc eco_finish {name parasitics} {
  global build reports
  write_db $build/${name}_unfilled.odb
  check_routing $reports/${name}_drc.rpt
  filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  estimate_parasitics $parasitics
  report_stage $name
  write_db $build/$name.odb
}
