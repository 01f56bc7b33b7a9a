source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report $::env(BUILD_DIR)/route.rpt
file delete -force $report

# global route, signals up to M7 and the supplies alone above
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
pin_access
set congestion $::env(BUILD_DIR)/congestion.rpt
file delete -force $congestion
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $congestion
write_guides $::env(BUILD_DIR)/route.guide

set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "route: global route, $overflow congested gcells"

# congestion map, drawn offscreen
if {[ord::openroad_gui_compiled]} {
  set ::env(QT_QPA_PLATFORM) offscreen
  gui::show [list apply {{image} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution 0.2 $image
  }} $::env(BUILD_DIR)/congestion.png] false
}
tee -quiet -file $report {report_wire_length -net * -global_route -summary}

estimate_parasitics -global_routing
report_slack route "global route"
set setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$overflow > $::env(OVERFLOW_LIMIT) || $setup < $::env(SETUP_LIMIT_PS)} {
  error [format "global route left %d congested gcells and %.1f ps of setup, past the limits of %s and %s ps" \
    $overflow $setup $::env(OVERFLOW_LIMIT) $::env(SETUP_LIMIT_PS)]
}

# repair on the global route, the clock trees first, with a margin for detailed routing
puts "route: [upsize_clock_tree route [expr {$::env(CLOCK_SLEW_PS) - $::env(ROUTE_SLEW_MARGIN_PS)}]] clock-tree cells upsized"

# The SDC holds scan_en by case analysis, which hides its tree from the electrical repair. At placement the repair
# missed it behind the new port buffer (6,715 pins on one BUFx2 in run band-48), so the case analysis is lifted
# here too, and the limits are read once in full before the repair.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -violators}
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)
repair_hold
puts "route: [join_stage_columns] buffers joined the stage columns"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack route "repaired"

# The kit's technology LEF has no antenna rules, so check_antennas has nothing to measure and no diode is placed.
check_antennas -report_file $::env(BUILD_DIR)/antenna.rpt
write_db $::env(BUILD_DIR)/route_global.odb
