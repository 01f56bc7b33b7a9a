source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

# Release 1.2 on release 1.1's signed-off database: the tag register bits 25:18 take bits 11:4 of the sum in place
# of the maximum. The plan (eco/plan_change.py) names each register input that changes and the nets of the
# released layout that already carry its new function, so the change is made in metal alone.

read_db $::env(BASE_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# reconnections
# Each premise of the plan is checked on the database: the pin is still on its released net, the new net has a
# driving cell, and the released net keeps a load, so that no cell is left dead.
set channel [open $::env(BUILD_DIR)/plan.tsv]
gets $channel
set moves {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name pin released candidates
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [db_name $released]} {
    error "eco: $name/$pin is not on $released in the released database"
  }
  lassign [centre [$inst getBBox]] x y
  set best NULL
  set best_distance inf
  foreach candidate [split $candidates ,] {
    set net [$block findNet [db_name $candidate]]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [centre [[$other getInst] getBBox]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best [list $net $other]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no driven net among $candidates for $name/$pin"
  }
  lappend moves [list $iterm $old {*}$best $best_distance]
}
close $channel

set touched {}
foreach move $moves {
  lassign $move iterm old new driver distance
  $iterm disconnect
  $iterm connect $new
  set loads 0
  foreach other [$old getITerms] {
    incr loads [$other isInputSignal]
  }
  if {!$loads} {
    error "eco: [$old getName] has no load left, so its driver would be dead"
  }
  set inst [$driver getInst]
  puts [format "eco: %s/%s moves from %s (%d loads left) to %s, driven by %s (%s) %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] $loads [$new getName] \
    [$inst getName] [[$inst getMaster] getName] [um $distance]]
  lappend touched $old $new
}
set touched [lsort -unique $touched]
foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $moves] pins reconnected, the wires of [llength $touched] nets taken up"

write_db $::env(BUILD_DIR)/reconnected.odb

# routing of the changed nets alone
# A detailed route on the whole database takes up and redraws standing wires around the changed nets, and in a
# trial it stopped with DRT-1231 on a scan pin far from them. So the changed nets are routed in a session of their
# own, in which every other wire is an obstruction (eco/route_nets.py).
set markers $::env(BUILD_DIR)/eco_drc.rpt
file delete -force $markers
exec openroad -python -exit -no_splash [file dirname [info script]]/route_nets.py \
  $::env(BUILD_DIR)/reconnected.odb $::env(BUILD_DIR)/eco.odb $::env(THREADS) \
  "set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)" \
  "set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)" \
  "global_route" \
  "detailed_route -output_drc $markers -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1" \
  >@ stdout 2>@ stderr
set violations [router_violations $markers]
puts "eco: detailed route of the changed nets, $violations violations"
if {$violations} {
  error "eco: the router left $violations violations"
}
