source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/scan.odb
read_constraints $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree will run on M5, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# The placer counts a partial blockage's fill into every fence as well, which leaves the stage columns no room.
# The columns are therefore placed and legalised first without the corridor, and then held while the rest is
# placed with it (held cells that still overlap stop the placer from converging).
set corridors {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
global_placement -skip_io -density $::env(PLACE_DENSITY)
detailed_placement

# While the rest is placed, a hard blockage over each column keeps other cells out of its free rows, which the
# legaliser would otherwise have to clear once the column is fenced again.
set fences {}
set column_blockages {}
foreach group [$block getGroups] {
  set members [$group getInsts]
  foreach inst $members {
    $inst setPlacementStatus FIRM
  }
  lappend fences [list [$group getRegion] [$group getName] $members]
  odb::dbGroup_destroy $group
}
foreach fence $fences {
  foreach box [[lindex $fence 0] getBoundaries] {
    lappend column_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach corridor $corridors {
  lassign $corridor x_min y_min x_max y_max density soft
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setMaxDensity $density
  if {$soft} {
    $blockage setSoft
  }
}

# pins again, now that the cells have settled, then the full placement
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance 1 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach blockage $column_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach fence $fences {
  lassign $fence region name members
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
check_endpoints $::env(SDC_FILE)

# port buffers
# Each port that switches meets a buffer at its pin, but for the clock ports, which the trees drive. A pass-through
# port's buffer joins its stage's column.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set bare [expr {[llength $iterms] > 1}]
  foreach iterm $iterms {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -net [$net getName] -buffer_cell [lindex $::env(BUFFER_CELL) 0] -location $location \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
  foreach {side ports} {west pf_in_* east pf_out_*} {
    if {[string match $ports [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match port_buffer_* [[$iterm getInst] getName]]} {
          [$block findGroup pass_$side] addInst [$iterm getInst]
        }
      }
    }
  }
}
puts "place: $port_buffers port buffers"

# repair at placement
# The SDC holds scan_en by case analysis, which hides its net and the chain wires from the electrical
# repair, so the case analysis is lifted for repair_design alone.
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -setup -repair_tns 100

puts "place: [join_stage_columns] buffers joined the stage columns"
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
set report $::env(BUILD_DIR)/place.rpt
tee -quiet -file $report {report_design_area}
tee -quiet -append -file $report {report_cell_usage}
tee -quiet -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}}
tee -quiet -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
tee -quiet -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# summary
set cells 0
set slvt 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "place: %d cells, %.1f um2, utilization %.1f%% (cells, taps and macros over the core)" \
  $cells $cell_area [expr {100.0 * $placed_area / $core_area}]]
puts [format "place: SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
puts [format "place: setup at SS, WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] * 1e12}]]
puts [format "place: hold at FF with ideal clocks, worst %.1f ps" \
  [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]]

write_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def

# the SDC beside the database, with the files it sources from its own folder
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  file copy -force $sdc $::env(BUILD_DIR)
}
file copy -force $::env(SDC_FILE) $::env(BUILD_DIR)/placed.sdc

# global route as an overflow estimate only, after the database is saved
set congestion $::env(BUILD_DIR)/congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion
set overflows 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflows [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "place: global route estimate, $overflows congested gcells"
