set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

proc span {patterns} {
  set x_min {}
  set x_max {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set x_min [expr {$x_min eq "" ? [$box xMin] : min($x_min, [$box xMin])}]
        set x_max [expr {$x_max eq "" ? [$box xMax] : max($x_max, [$box xMax])}]
      }
    }
  }
  return [list $x_min $x_max]
}

proc edge_range {edge from to} {
  return [format "%s:%.3f-%.3f" $edge [um $from] [um $to]]
}

# The pass-through bus is spread evenly over the west and east edges of its band, each bit straight across and
# alternately on M4 and M6, so that no stretch of the edge is crowded. place_pins leaves these pins where they are.
set west [lindex [[$block findRegion pass_west] getBoundaries] 0]
set east [lindex [[$block findRegion pass_east] getBoundaries] 0]
set pass_bottom [$west yMin]
set pass_top [$west yMax]
set bits [concat pf_in_valid [lsort -dictionary [ports pf_in_data*]]]
set step [expr {double($pass_top - $pass_bottom) / [llength $bits]}]
set index 0
foreach name $bits {
  set layer [lindex $::env(PIN_LAYERS_HORIZONTAL) [expr {$index % 2}]]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
  set y [expr {$pass_bottom + ($index + 0.5) * $step}]
  set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  foreach pin [list $name [string map {pf_in_ pf_out_} $name]] x [list [$die xMin] [$die xMax]] {
    place_pin -pin_name $pin -layer $layer -location [list [um $x] [um $y]] -pin_size [list 0.096 [um $width]] \
      -force_to_die_boundary
  }
  incr index
}

# track and jet links on the north edge, over the logic they feed
lassign [span $::env(LANE0_MACROS)] - lane0_east
lassign [span $::env(LANE1_MACROS)] lane1_west -
lassign [span $::env(JET_MACROS)] jet_west jet_east
set lane0_end [expr {($lane0_east + $jet_west) / 2}]
set lane1_start [expr {($jet_east + $lane1_west) / 2}]
set_io_pin_constraint -pin_names [ports trk_word0*] -region [edge_range top [$core xMin] $lane0_end]
set_io_pin_constraint -pin_names [ports trk_word1*] -region [edge_range top $lane1_start [$core xMax]]
set_io_pin_constraint -pin_names [ports trk_valid trk_ready trk_first trk_region*] -region [edge_range top $lane0_end $jet_west]
set_io_pin_constraint -pin_names [ports jet_*] -region [edge_range top $jet_west $jet_east]

# register port at the south-west, tag link and clocks at the centre, scan at the south-east
set width [expr {[$die xMax] - [$die xMin]}]
set_io_pin_constraint -pin_names [ports cfg_*] -region [edge_range bottom [$west xMax] [expr {$width * 30 / 100}]]
set_io_pin_constraint -pin_names [ports tag_*] -region [edge_range bottom [expr {$width * 36 / 100}] [expr {$width * 48 / 100}]]
set_io_pin_constraint -pin_names [ports clk rst_n] -region [edge_range bottom [expr {$width * 49 / 100}] [expr {$width * 51 / 100}]]
set_io_pin_constraint -pin_names [ports scan_*] -region [edge_range bottom [expr {$width * 55 / 100}] [$east xMin]]

# every port has a side
set sided [ports pf_* trk_* jet_* cfg_* tag_* clk rst_n scan_*]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $sided} {
    error "port [$bterm getName] has no side"
  }
}
