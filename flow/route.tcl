source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/route_global.odb

# detailed route, on the guides that the global stage left in the database
# The iterations are capped, so that a run with a crowded corner still ends and reports what is left.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -output_maze $::env(BUILD_DIR)/route_maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $::env(BUILD_DIR)/route_drc.rpt]} {
  set channel [open $::env(BUILD_DIR)/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "route: detailed route, $violations violations"

write_db $::env(BUILD_DIR)/routed.odb
