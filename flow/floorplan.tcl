source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

# Flops are counted at the size of their scan twin, because the scan swap comes after the outline is fixed.
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN.*_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [cell_area $inst]}]
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_needed [expr {($cell_area + $macro_area) / $utilization}]

# The die is exactly 2:1, so the core (die less the margin all round) solves (2h + 2m) h = area.
set margin $::env(CORE_MARGIN)
set row_height 0.27
set core_height [expr {(-$margin + sqrt($margin * $margin + 2.0 * $core_needed)) / 2.0}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {2.0 * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts [format "floorplan: %d cells (%d flops counted as SDFHx1) %.1f um2, %d macros %.1f um2" \
  [expr {[llength [$block getInsts]] - $macros}] $flops $cell_area $macros $macro_area]
puts [format "floorplan: core needed (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $macro_area $utilization $core_needed]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um = %.1f um2 at a %.3f um margin" \
  $die_width $die_height $core_width $core_height $core_area $margin]
puts [format "floorplan: starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set core [$block getCoreArea]

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Flush with the north edge of the core, lowered just enough to put the M4 pins on their tracks.
proc put_macro {inst x orientation} {
  set block [ord::get_db_block]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set track_origin [lindex $tracks 0]
  set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set pin [$mterm getBBox]
      set pin_offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
      break
    }
  }
  set y [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  set y [expr {$y - ($y + $pin_offset - $track_origin) % $track_step}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [dbu $::env(MACRO_ROWS_HALO_X)]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Both SRAMs of a lane face the lane's logic to the east (MY) or west (R0), so the two stand a gap apart.
set gap [dbu $::env(MACRO_PAIR_GAP)]
set x [$core xMin]
foreach pattern $::env(LANE0_MACROS) {
  set inst [find_macro $pattern]
  put_macro $inst $x MY
  set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}

set x [$core xMax]
foreach pattern [lreverse $::env(LANE1_MACROS)] {
  set inst [find_macro $pattern]
  set x [expr {$x - [[$inst getMaster] getWidth]}]
  put_macro $inst $x R0
  set x [expr {$x - $gap}]
}

# The jet-list pair abuts back to back at the centre, with its pins facing out to both sides.
set site_width [dbu 0.054]
set centre [expr {(([$core xMin] + [$core xMax]) / 2 / $site_width) * $site_width}]
lassign $::env(JET_MACROS) low_pattern high_pattern
set low [find_macro $low_pattern]
set high [find_macro $high_pattern]
put_macro $low [expr {$centre - [[$low getMaster] getWidth]}] R0
put_macro $high $centre MY

check_macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: macro %s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  }
}

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# pass-through band along the south edge, from the core's edge up to a gap below the lane macros' halos, with a
# stage column at each end
set lane_bottom [$core yMax]
foreach pattern [concat $::env(LANE0_MACROS) $::env(LANE1_MACROS)] {
  set lane_bottom [expr {min($lane_bottom, [[[find_macro $pattern] getBBox] yMin])}]
}
set band_top [expr {$lane_bottom - [dbu $::env(MACRO_ROWS_HALO_Y)] - [dbu $::env(PASS_BAND_GAP)]}]
set band_top [expr {[$core yMin] + ($band_top - [$core yMin]) / [dbu $row_height] * [dbu $row_height]}]
set depth [um [expr {$band_top - [$core yMin]}]]
foreach {side pattern ports} [list west $::env(PASS_STAGE1) pf_in_* east $::env(PASS_STAGE2) pf_out_*] {
  set members [stage_cells $pattern $ports]
  if {![llength $members]} {
    error "no cell matches $pattern"
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [cell_area $inst]}]
  }
  set width [expr {$area / ($::env(PASS_COLUMN_DENSITY) * $depth)}]
  set width [expr {int(ceil($width / 0.054)) * $site_width}]
  if {$side eq "west"} {
    set x_min [$core xMin]
    set x_max [expr {$x_min + $width}]
    set corridor_west $x_max
  } else {
    set x_max [$core xMax]
    set x_min [expr {$x_max - $width}]
    set corridor_east $x_min
  }
  set region [odb::dbRegion_create $block pass_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min [$core yMin] $x_max $band_top
  set group [odb::dbGroup_create $region pass_$side]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: stage column %s, %d cells %.1f um2 in %.3f x %.3f um" $side [llength $members] $area [um $width] $depth]
}

# The corridor between the columns keeps logic at reduced density, to leave M4 and M6 for the bus. It is soft,
# because the legaliser and the clock tree builder take any other blockage as hard, whatever its density.
set corridor [odb::dbBlockage_create $block $corridor_west [$core yMin] $corridor_east $band_top]
$corridor setMaxDensity $::env(CORRIDOR_DENSITY)
$corridor setSoft
puts [format "floorplan: corridor %.3f to %.3f um east, %.3f um deep, at most %s%% cells" \
  [um $corridor_west] [um $corridor_east] $depth $::env(CORRIDOR_DENSITY)]

source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -min_distance 1 -min_distance_in_tracks

report_design_area
write_db $::env(BUILD_DIR)/floorplan.odb
