source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]

# Plain fillers only, because the decap cells carry M1 shapes that the routed wires do not avoid.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# final database and files, ahead of extraction, which drops the router's patches
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/final.v
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  file copy -force $sdc $::env(BUILD_DIR)
}
file copy -force $::env(SDC_FILE) $::env(BUILD_DIR)/final.sdc

# extracted timing, with the parasitics read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner ss $::env(BUILD_DIR)/final.spef
read_spef -corner ff $::env(BUILD_DIR)/final.spef

set report $::env(BUILD_DIR)/final.rpt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_usage}
tee -quiet -append -file $report {report_clock_skew -scenes ss}
tee -quiet -append -file $report {report_clock_skew -scenes ff}
tee -quiet -append -file $report {report_clock_latency -scenes ss}
tee -quiet -append -file $report {report_clock_latency -scenes ff}
tee -quiet -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}}
tee -quiet -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
  }
}
puts "finish: $cells cells besides macros, taps and fill"
report_slack finish extracted
