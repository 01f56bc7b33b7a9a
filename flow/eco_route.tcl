source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# Routed engineering change, ahead of the swaps in eco.tcl: a signal net whose load pins read a slew near the
# kit's limit on the extracted layout is split. The global-route repair sees these nets under the limit, because
# its estimate of a long net's wire is lower than extraction's (net8637 of run signoff-band read 322.4 ps at SS
# after its driver's SLVT swap). The far cluster of the net's loads gets a buffer of its own, placed halfway
# between the driver and the cluster's centre, so that the longest wire is halved: a buffer among the loads would
# leave a net with one far load (a scan output, 121 um from its flop) as slow as before. Only the new cell is
# legalised, and the detailed route runs again on the guides.

read_db $::env(BUILD_DIR)/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]
set block [ord::get_db_block]

set spef $::env(BUILD_DIR)/eco_route.spef
extract_in_session $::env(BUILD_DIR)/routed.odb $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_slack eco_route routed

# Two clusters of a net's load pins by location (k-means from the loads nearest to and farthest from the driver);
# the cluster whose centre lies farther from the driver is returned, with the point halfway between the driver and
# that centre, in database units.
proc far_loads {net driver} {
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
  }
  set loads [lsort -real -index 3 $loads]
  set centres [list [lrange [lindex $loads 0] 1 2] [lrange [lindex $loads end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach load $loads {
      lassign $load iterm x y
      set best 0
      set best_distance inf
      foreach centre $centres index {0 1} {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {![llength $group]} {
        lappend moved $centre
        continue
      }
      set sx 0
      set sy 0
      foreach load $group {
        incr sx [lindex $load 1]
        incr sy [lindex $load 2]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set far 0
  set far_distance -1
  foreach centre $centres index {0 1} {
    lassign $centre cx cy
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $far_distance && [llength [lindex $groups $index]]} {
      set far $index
      set far_distance $distance
    }
  }
  set iterms {}
  foreach load [lindex $groups $far] {
    lappend iterms [lindex $load 0]
  }
  lassign [lindex $centres $far] cx cy
  return [list $iterms [list [expr {($cx + $dx) / 2}] [expr {($cy + $dy) / 2}]]]
}

# A detailed route that draws every net again can slow a net that read under the limit before it: on the layout of
# run clean-tag-sum, place10053 read 339.4 ps after the route, over the kit's 320 ps, and no Vt swap in eco.tcl
# brought it under. So the routed database is extracted again after each round, and a net over the split limit is
# split in a further round, up to ECO_ROUTE_ROUNDS rounds of routing. Where the first round's route leaves no net
# over the limit (run signoff-split), the stage writes the same database as with one round.
set index 0
for {set round 1} {true} {incr round} {
  if {$round > 1} {
    set spef $::env(BUILD_DIR)/eco_route_$round.spef
    extract_in_session $::env(BUILD_DIR)/eco_routed.odb $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    report_slack eco_route "round [expr {$round - 1}] routed"
  }

  set splits {}
  foreach entry [slow_nets $::env(ECO_SPLIT_SLEW_PS)] {
    lassign $entry driver worst
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set worst_net 0.0
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set pin [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
            set worst_net [expr {max($worst_net, [get_property $pin slew_max])}]
          }
        }
        if {$worst_net > $::env(ECO_SPLIT_SLEW_PS)} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      error "eco_route: no output net of [$driver getName] reads the slew of $worst ps"
    }
    set fanout 0
    foreach iterm [$net getITerms] {
      incr fanout [$iterm isInputSignal]
    }
    if {$fanout < 2} {
      puts [format "eco_route: %s drives one load at %.1f ps and is not split" [$net getName] $worst]
      continue
    }
    lappend splits [list $net $driver $worst]
  }

  if {![llength $splits]} {
    if {$round == 1} {
      puts "eco_route: no net over $::env(ECO_SPLIT_SLEW_PS) ps, the routed database is kept as it is"
      write_db $::env(BUILD_DIR)/eco_routed.odb
    } else {
      puts "eco_route: no net to split after round [expr {$round - 1}]"
    }
    break
  }
  if {$round > $::env(ECO_ROUTE_ROUNDS)} {
    puts "eco_route: [llength $splits] nets still over $::env(ECO_SPLIT_SLEW_PS) ps after $::env(ECO_ROUTE_ROUNDS) rounds"
    break
  }
  puts "eco_route: round $round, [llength $splits] nets to split"

  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  global_route -start_incremental

  set added {}
  foreach split $splits {
    lassign $split net driver worst
    lassign [far_loads $net $driver] iterms point
    set pins {}
    foreach iterm $iterms {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set name eco_split_$index
    incr index
    set original [$net getName]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    insert_buffer -net [get_nets $original] -load_pins $pins -buffer_cell [lindex [get_lib_cells */$::env(ECO_SPLIT_BUFFER)] 0] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names given, so the new cell is found as the loads' new driver.
    set inst NULL
    foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(ECO_SPLIT_BUFFER)} {
      error "eco_route: insert_buffer made no $::env(ECO_SPLIT_BUFFER) on $original"
    }
    set name [$inst getName]
    lassign $point px py
    $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] $py
    $inst setPlacementStatus PLACED
    lappend added $inst
    puts [format "eco_route: %s drove %d pins at up to %.1f ps; %s (%s) now drives %d of them from (%.1f, %.1f) um" \
      $original $fanout $worst $name $::env(ECO_SPLIT_BUFFER) \
      [llength $iterms] [um $px] [um $py]]
  }

  # Only the new cells move: every other cell is locked while the placement is legalised.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco_route: %s legalised at (%.1f, %.1f) um" [$inst getName] [um $x] [um $y]]
  }

  # Every signal and clock net loses its wires, and the router draws them all again on the guides, the new and
  # the split nets' from the incremental global route and the others' as the global route stage left them. Routing
  # only the changed nets among the standing wires (run eco-split-incremental) stopped first with DRT-1231 on a pin
  # that the change never touched, and then ended three times with the same 15 markers around the changed nets'
  # load pins, even with the wires of every net in a marker taken up as well.
  global_route -end_incremental
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco_route: wires of $cleared nets taken up, to be routed again on their guides"
  set markers $::env(BUILD_DIR)/eco_route_drc.rpt
  file delete -force $markers
  detailed_route -output_drc $markers -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
  set violations [router_violations $markers]
  puts "eco_route: detailed route, $violations violations"
  if {$violations} {
    error "eco_route: the router left $violations violations"
  }
  write_db $::env(BUILD_DIR)/eco_routed.odb
}
