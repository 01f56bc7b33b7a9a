set corner $::env(VIEW_CORNER)
set views $::env(BUILD_DIR)/views
set_thread_count $::env(THREADS)

# one corner a session, or the fast view takes the slow clock-to-output
set libraries(ss) $::env(SLOW_LIBS)
set libraries(ff) $::env(FAST_LIBS)
foreach lib [concat $libraries($corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# The mode's SDC without set_driving_cell, which write_timing_model would count into every arc.
set constraints $views/constraints
file mkdir $constraints
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set channel [open $constraints/[file tail $sdc] w]
  puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
  close $channel
}
set ::clock_tree_built 1
read_sdc $constraints/[file tail $::env(SDC_FILE)]
read_spef $::env(BUILD_DIR)/final.spef

# write_timing_model counts the source latency into the model, and the tree's own latency stays
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name djt_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
puts "views_$corner: [file tail $views/$::env(DESIGN)_$corner.lib] written"

if {$corner ne [lindex $::env(VIEW_CORNERS) 0]} {
  exit
}

write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/$::env(DESIGN).v
write_sdc -no_timestamp $views/$::env(DESIGN).sdc
file copy -force $::env(BUILD_DIR)/final.spef $views/$::env(DESIGN).spef

# signal pin order along each edge, counterclockwise from the south-west corner
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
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
      lappend pins [list $position $along [$bterm getName] $side [[$box getTechLayer] getName] [expr {$x / $micron}] [expr {$y / $micron}]]
    }
  }
}
set channel [open $views/$::env(DESIGN).pins w]
puts $channel [format "%-24s %-6s %-5s %10s %10s" pin side layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin position along name side layer x y
  puts $channel [format "%-24s %-6s %-5s %10.3f %10.3f" $name $side $layer $x $y]
}
close $channel
puts "views_$corner: [llength $pins] pins written in order"
