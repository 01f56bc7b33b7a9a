source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extracted parasitics of the routed layout, as the finishing stage reads them
define_process_corner -ext_model_index 0 X
proc extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(BUILD_DIR)/eco_$label.spef
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
extract routed
report_slack eco routed

# Every cell stays where it is but for the cells that the ECO adds or resizes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental

# clock slew, with a margin kept for this stage's own rerouting
puts "eco: [upsize_clock_tree eco [expr {$::env(CLOCK_SLEW_PS) - $::env(ECO_SLEW_MARGIN_PS)}]] clock-tree cells upsized"

# data paths, with hold in both modes
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)
repair_hold
puts "eco: [join_stage_columns] buffers joined the stage columns"

# only the new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or changed"

# The wires of every net that touches a changed cell are removed and routed again.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets to route again"

global_route -end_incremental -allow_congestion

# The patched layout replaces the routed one only where its router leaves no more violations than the first
# detailed route did.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
if {![llength $changed]} {
  puts "eco: nothing to change, the routed layout stands"
  file copy -force $::env(BUILD_DIR)/routed.odb $::env(BUILD_DIR)/eco.odb
  exit
}
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)
detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set before_violations [route_violations $::env(BUILD_DIR)/route_drc.rpt]
set after_violations [route_violations $::env(BUILD_DIR)/eco_drc.rpt]
puts "eco: detailed route, $after_violations violations against $before_violations before the patch"
if {$after_violations > $before_violations} {
  puts "eco: the patch is dropped, the routed layout stands"
  file copy -force $::env(BUILD_DIR)/routed.odb $::env(BUILD_DIR)/eco.odb
  exit
}
extract patched
report_slack eco patched
write_db $::env(BUILD_DIR)/eco.odb
