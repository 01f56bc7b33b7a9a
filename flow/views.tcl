set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set views $::env(BUILD_DIR)/views
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
set libraries(ss) $::env(SLOW_LIBS)
set libraries(ff) $::env(FAST_LIBS)
foreach lib [concat $libraries($corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1

# hand-off constraints of one mode, from a session that reads the mode's SDC whole
if {[info exists ::env(VIEW_MODE)]} {
  set sdc ${design}_$::env(VIEW_MODE).sdc
  read_sdc [file dirname $::env(SDC_FILE)]/$sdc
  write_sdc -no_timestamp $views/$sdc
  puts "views_$::env(VIEW_MODE): $sdc written"
  exit
}

# The mode's SDC without set_driving_cell, which write_timing_model would count into every arc.
set constraints $::env(BUILD_DIR)/view_constraints
file mkdir $constraints
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set channel [open $constraints/[file tail $sdc] w]
  puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $channel
}
read_sdc $constraints/[file tail $::env(SDC_FILE)]

# write_timing_model counts the source latency into the model, and the tree's own latency stays
set_clock_latency -source 0 [all_clocks]
set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# the register port arcs below leave OCV to the chip, as write_timing_model does
unset_timing_derate
set channel [open $library]
set model [read $channel]
close $channel

# Register port requests. They are captured in clk behind the synchronised request, so write_timing_model checks
# them against clk, which a chip cannot time from the host's cfg_clk. Each gets instead a setup against cfg_clk
# from the bound of the crossing, and a hold of zero, because the core samples it only after the synchronised
# request and the host holds it until the acknowledge.
set requests [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
foreach port $requests {
  set name [get_full_name $port]
  set setups {}
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay max] 0]
    if {$path_end eq "" || ![$path_end is_path_delay]} {
      error "views: $name has no bounded path into clk"
    }
    set start [[$path_end path] start_path]
    if {![regexp {^\S+ \S+ [v^]max (\S+) } [$start tag] -> clock]} {
      error "views: $name has no clock at its pin"
    }
    set latest [expr {[$path_end data_required_time] - [$path_end data_arrival_time] + [$start arrival]}]
    lappend setups [format %.5f [expr {([[sta::find_clock $clock] period] - $latest) * 1e12}]]
  }
  set start [string first "\n    pin(\"$name\") \{\n" $model]
  if {$start < 0} {
    error "views: $name has no pin group in the model"
  }
  set end [expr {[string first "\n    \}\n" $model [incr start]] + 6}]
  regexp {capacitance : ([^;]+);} [string range $model $start $end] -> capacitance
  set group [format {    pin("%s") {
      direction : input;
      capacitance : %s;
      timing() {
        related_pin : "%s";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.00000");
        }
        fall_constraint(scalar) {
          values("0.00000");
        }
      }
      timing() {
        related_pin : "%s";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("%s");
        }
        fall_constraint(scalar) {
          values("%s");
        }
      }
    }
} $name $capacitance $clock $clock {*}$setups]
  set model [string replace $model $start $end $group]
}
puts "views_$corner: [llength $requests] register port inputs checked against $clock"

set channel [open $library w]
puts -nonewline $channel $model
close $channel
puts "views_$corner: [file tail $library] written"

if {$corner ne [lindex $::env(VIEW_CORNERS) 0]} {
  exit
}

write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/$design.v
file copy -force $::env(BUILD_DIR)/final.spef $views/$design.spef

# Abstract. The tool obstructs each occupied layer over the whole outline, pins included, so a router at the chip
# would have to enter an obstruction to reach a pin. Each pin is cut out of its own layer's obstruction, one track
# pitch around.
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set section ""
set pin_boxes {}
set obstructions {}
foreach line $lines {
  if {[regexp {^  (PIN|OBS)\M} $line -> section]} {
    continue
  }
  if {[regexp {^  END\M} $line]} {
    set section ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "OBS"} {
      dict set obstructions $layer {}
    }
  } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    set box [list [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] [expr {round($x1 * $micron)}] \
      [expr {round($y1 * $micron)}]]
    if {$section eq "PIN"} {
      dict lappend pin_boxes $layer $box
    } elseif {$section eq "OBS"} {
      dict lappend obstructions $layer $box
    }
  }
}

proc um {value} {
  return [regsub {\.?0+$} [format %.4f [expr {$value / double($::micron)}]] {}]
}

set cover {}
dict for {layer boxes} $obstructions {
  append cover "    LAYER $layer ;\n"
  set shape [odb::newSetFromRect {*}[lindex $boxes 0]]
  foreach box [lrange $boxes 1 end] {
    set shape [odb::orSet $shape [odb::newSetFromRect {*}$box]]
  }
  if {[dict exists $pin_boxes $layer]} {
    set pitch [[$tech findLayer $layer] getPitch]
    foreach box [dict get $pin_boxes $layer] {
      set shape [odb::subtractSet $shape [odb::bloatSet [odb::newSetFromRect {*}$box] $pitch]]
    }
  }
  foreach rect [odb::getRectangles $shape] {
    append cover "     RECT  [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;\n"
  }
}
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -start $start -regexp $lines {^  END\M}]
set channel [open $lef w]
puts $channel [join [lrange $lines 0 $start] \n]
puts -nonewline $channel $cover
puts $channel [join [lrange $lines $end end] \n]
close $channel
puts "views_$corner: [file tail $lef] written, pins cut out of the obstructions on [dict size $pin_boxes] layers"

# signal pin order along each edge, counterclockwise from the south-west corner
set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$y - [$die yMin]}] south [expr {[$die xMax] - $x}] east \
        [expr {[$die yMax] - $y}] north [expr {$x - [$die xMin]}] west]
      set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
      set position [dict get {south 0 east 1 north 2 west 3} $side]
      set along [dict get [list south $x east $y north [expr {-$x}] west [expr {-$y}]] $side]
      lappend pins [list $position $along [$bterm getName] $side [[$box getTechLayer] getName] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
  }
}
set channel [open $views/$design.pins w]
puts $channel [format "%-24s %-6s %-5s %10s %10s" pin side layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin position along name side layer x y
  puts $channel [format "%-24s %-6s %-5s %10.3f %10.3f" $name $side $layer $x $y]
}
close $channel
puts "views_$corner: [llength $pins] pins written in order"
