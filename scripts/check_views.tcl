set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set views $::env(CHECK_VIEWS)
set design $::env(DESIGN)
file mkdir $out
set_thread_count $::env(THREADS)

# interfaces of the plan, their ports and clock
set interfaces {
  "track link"       {trk_*}    clk
  "jet link"         {jet_*}    clk
  "tag link"         {tag_*}    clk
  "pass-through in"  {pf_in_*}  clk
  "pass-through out" {pf_out_*} clk
  "register port"    {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*} cfg_clk
}

# sides of the plan's floorplan
set sides {
  pf_in_* west
  pf_out_* east
  trk_* north
  jet_* north
  tag_* south
  cfg_* south
  clk south
  rst_n south
  scan_* south
}

set failures 0
proc fail {message} {
  puts "check views: FAIL, $message"
  incr ::failures
}

proc report_result {} {
  if {$::failures} {
    puts "check views: $::corner $::env(CHECK_STEP): $::failures failures"
    exit 1
  }
  puts "check views: $::corner $::env(CHECK_STEP): PASS"
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc clock_of {path} {
  if {![regexp {^\S+ \S+ [v^]max (\S+) \^ } [$path tag] -> clock]} {
    return ""
  }
  return $clock
}

if {$::env(CHECK_STEP) in {slack block}} {
  set libraries(ss) $::env(SLOW_LIBS)
  set libraries(ff) $::env(FAST_LIBS)
  foreach lib [concat $libraries($corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef [file rootname $::env(CHECK_ODB)].spef
  set ::clock_tree_built 1
}

if {$::env(CHECK_STEP) eq "slack"} {
  read_sdc $::env(CHECK_SDC)

  # the hand-off netlist must be the signed-off database's own
  if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_verilog -remove_cells [list {*}$::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $out/netlist.v
    foreach file [list $out/netlist.v $views/$design.v] {
      set channel [open $file]
      lappend netlists [read $channel]
      close $channel
    }
    if {[lindex $netlists 0] ne [lindex $netlists 1]} {
      fail "$views/$design.v is not the netlist of $::env(CHECK_ODB)"
    } else {
      puts "check views: $design.v is the netlist of [file tail $::env(CHECK_ODB)], without fill and taps"
    }
  }

  # slack at each interface, as signed off
  foreach {interface patterns clock} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
    }
    foreach {kind query} [list inputs [list -from $inputs] outputs [list -to $outputs]] {
      if {![llength [lindex $query 1]]} {
        continue
      }
      set line "check views: $corner $interface $kind"
      foreach {side direction} {setup max hold min} {
        set worst none
        foreach path_end [find_timing_paths {*}$query -path_delay $direction] {
          if {$worst eq "none" || [$path_end slack] < $worst} {
            set worst [$path_end slack]
          }
        }
        append line ", $side slack [expr {$worst eq "none" ? "none" : "[ps $worst] ps"}]"
      }
      puts $line
    }
  }
  report_result
}

if {$::env(CHECK_STEP) eq "block"} {
  # The mode's SDC in the model's own terms: no driving cells, no OCV, no source latency and no external load.
  file mkdir $out/constraints
  foreach sdc [glob [file dirname $::env(CHECK_SDC)]/*.sdc] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set channel [open $out/constraints/[file tail $sdc] w]
    puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
    close $channel
  }
  read_sdc $out/constraints/[file tail $::env(CHECK_SDC)]
  set_clock_latency -source 0 [all_clocks]
  unset_timing_derate
  set_load 0 [all_outputs]

  set channel [open $out/block_$corner.txt w]
  foreach clock [all_clocks] {
    puts $channel "clock [get_name $clock] [ps [$clock period]]"
  }
  foreach {interface patterns clock} $interfaces {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set path_end [lindex [find_timing_paths -from $port -path_delay max] 0]
        if {$path_end eq ""} {
          puts $channel "$name input none"
          continue
        }
        set start [[$path_end path] start_path]
        set delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
        if {[$path_end is_path_delay]} {
          set launch [clock_of $start]
          set figure [expr {[[sta::find_clock $launch] period] - [$path_end data_required_time] + $delay}]
        } else {
          set launch [get_name [$path_end target_clk]]
          set figure [expr {$delay + [$path_end margin] - [$path_end target_clk_delay]}]
        }
        puts $channel "$name input $launch [ps $figure]"
      } else {
        set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
        if {$path_end eq ""} {
          puts $channel "$name output none"
          continue
        }
        set launch [clock_of [[$path_end path] start_path]]
        puts $channel "$name output $launch [ps [expr {[$path_end data_arrival_time] - [[sta::find_clock $launch] time rise]}]]"
      }
    }
  }
  close $channel
  puts "check views: $corner block figures written"
  report_result
}

# views as the chip reads them
if {[catch {read_lef $::env(TECH_LEF)} message]} {
  fail "the kit's technology LEF: $message"
  report_result
}
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$design.lef"}]
set lib [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/${design}_$corner.lib"}]
if {[catch {read_lef $lef} message] || [set master [[ord::get_db] findMaster $design]] eq "NULL"} {
  fail "OpenROAD does not read $design from $lef"
  report_result
}
if {[catch {read_liberty $lib} message] || [get_lib_cells -quiet */$design] eq ""} {
  fail "OpenROAD does not read $design from $lib"
  report_result
}
puts "check views: $corner read [file tail $lef] and [file tail $lib]"
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# pin shapes from the LEF
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $boxes
  } else {
    dict set signals $name [list [$mterm getIoType] $boxes]
  }
}

if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  # each signal pin on one edge, on a signal layer across that edge, and on the plan's side
  set edges {}
  dict for {name entry} $signals {
    lassign $entry direction boxes
    if {[llength $boxes] != 1} {
      fail "$name has [llength $boxes] shapes in the LEF"
      continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set touched {}
    if {[$box xMin] == 0} { lappend touched west }
    if {[$box xMax] == $width} { lappend touched east }
    if {[$box yMin] == 0} { lappend touched south }
    if {[$box yMax] == $height} { lappend touched north }
    if {[llength $touched] != 1} {
      fail "$name touches edges {$touched} of the outline"
      continue
    }
    set edge [lindex $touched 0]
    dict set edges $name [list $edge [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set across [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    if {[$layer getDirection] ne $across || [$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
      fail "$name is on [$layer getName] on the $edge edge"
    }
    set planned ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    if {$planned eq ""} {
      fail "$name has no side in the plan"
    } elseif {$planned ne $edge} {
      fail "$name is on the $edge edge, the plan puts it $planned"
    }
  }

  # the pin order file lists the same pins, in order round the outline
  set channel [open $views/$design.pins]
  set listed [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set rank {south 0 east 1 north 2 west 3}
  set previous {}
  set seen {}
  foreach line $listed {
    lassign $line name side layer x y
    dict set seen $name 1
    if {![dict exists $edges $name]} {
      fail "$name is in the pin order file and not on an edge of the LEF"
      continue
    }
    lassign [dict get $edges $name] edge lef_layer lef_x lef_y
    if {$side ne $edge || $layer ne $lef_layer || abs($x - $lef_x) > 0.0015 || abs($y - $lef_y) > 0.0015} {
      fail "$name is $side $layer ($x, $y) in the pin order file and $edge $lef_layer ($lef_x, $lef_y) in the LEF"
    }
    set along [dict get [list south $x east $y north [expr {-$x}] west [expr {-$y}]] $side]
    set place [list [dict get $rank $side] $along]
    if {$previous ne "" && ([lindex $place 0] < [lindex $previous 0] || \
        ([lindex $place 0] == [lindex $previous 0] && [lindex $place 1] < [lindex $previous 1]))} {
      fail "$name is out of order in the pin order file"
    }
    set previous $place
  }
  foreach name [dict keys $signals] {
    if {![dict exists $seen $name]} {
      fail "$name is in the LEF and not in the pin order file"
    }
  }
  set counts {}
  dict for {name entry} $edges {
    dict incr counts [lindex $entry 0]
  }
  puts "check views: [dict size $edges] signal pins on their edges, [join [lmap {side count} $counts {list $side $count}] {, }]"

  # supply pins on the plan's top power layer
  set top [$tech findLayer M9]
  foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply] || ![llength [dict get $supplies $supply]]} {
      fail "no $supply pin in the LEF"
      continue
    }
    foreach box [dict get $supplies $supply] {
      if {[[$box getTechLayer] getName] ne [$top getName]} {
        fail "$supply has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  puts "check views: supply pins on [$top getName], [join [lmap {name boxes} $supplies {list [llength $boxes] $name}] { and }] straps"

  # Obstructions cover every layer below the supply pins over the whole outline, except a pitch round each pin on its
  # own layer, and none reaches a pin.
  set pins_by_layer {}
  foreach entry [concat [dict values $supplies] [lmap entry [dict values $signals] {lindex $entry 1}]] {
    foreach box $entry {
      dict lappend pins_by_layer [[$box getTechLayer] getName] $box
    }
  }
  set covers {}
  foreach box [$master getObstructions] {
    dict lappend covers [[$box getTechLayer] getName] $box
  }
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    set pins [expr {[dict exists $pins_by_layer $name] ? [dict get $pins_by_layer $name] : {}}]
    set cover [odb::newSetFromRect 0 0 0 0]
    if {[dict exists $covers $name]} {
      foreach box [dict get $covers $name] {
        set cover [odb::orSet $cover [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    set reach [odb::newSetFromRect 0 0 0 0]
    foreach box $pins {
      set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[llength [odb::getRectangles [odb::andSet $cover [odb::bloatSet $pin [$layer getSpacing]]]]]} {
        fail "the $name obstruction reaches a pin at ([expr {[$box xMin] / double($micron)}], [expr {[$box yMin] / double($micron)}])"
      }
      set reach [odb::orSet $reach [odb::bloatSet $pin [expr {[$layer getPitch] + 1}]]]
    }
    if {$level < [$top getRoutingLevel]} {
      set open [odb::subtractSet [odb::subtractSet [odb::newSetFromRect 0 0 $width $height] $cover] $reach]
      set holes [odb::getRectangles $open]
      if {[llength $holes]} {
        set hole [lindex $holes 0]
        fail "$name is not obstructed at ([expr {[$hole xMin] / double($micron)}], [expr {[$hole yMin] / double($micron)}]), [llength $holes] openings"
      }
    }
  }
  puts "check views: obstructions read on [dict size $covers] layers"
}

# the model's pins are the LEF's pins
set cell [lindex [get_lib_cells */$design] 0]
set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set model_pins [[$members next] name] 1
    }
    $members finish
  } else {
    dict set model_pins [$port name] 1
  }
}
$ports finish
foreach name [concat [dict keys $signals] [dict keys $supplies]] {
  if {![dict exists $model_pins $name]} {
    fail "$name is in the LEF and not in [file tail $lib]"
  }
}
foreach name [dict keys $model_pins] {
  if {![dict exists $signals $name] && ![dict exists $supplies $name]} {
    fail "$name is in [file tail $lib] and not in the LEF"
  }
}

# a chip netlist holding the block, timed through the model
set buses {}
dict for {name entry} $signals {
  set direction [string tolower [lindex $entry 0]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    if {![dict exists $buses $bus] || $index > [lindex [dict get $buses $bus] 1]} {
      dict set buses $bus [list $direction $index]
    }
  } else {
    dict set buses $name [list $direction ""]
  }
}
set channel [open $out/chip_$corner.v w]
puts $channel "module chip ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction top
  puts $channel "  $direction [expr {$top eq "" ? "" : "\[$top:0\] "}]$name;"
}
puts $channel "  $design block ([join [lmap name [dict keys $buses] {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $out/chip_$corner.v
link_design chip

# The model's arcs hold the block's own clock trees. OpenSTA takes them out again for an ideal clock.

set figures {}
set channel [open $out/block_$corner.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {[lindex $line 0] eq "clock"} {
    create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
  } else {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
}
close $channel
set_propagated_clock [all_clocks]
dict for {name entry} $figures {
  lassign $entry direction clock figure
  if {$clock eq "none"} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# each interface's setup and clock-to-output, model against the block's own timing
set tolerance $::env(CHECK_TOLERANCE_PS)
foreach {interface patterns clock} $interfaces {
  foreach direction {input output} {
    set worst_model ""
    set worst_block ""
    set largest {0 ""}
    set count 0
    dict for {name entry} $figures {
      lassign $entry port_direction port_clock block
      if {$port_direction ne $direction || ![matches $name $patterns] || $port_clock eq "none"} {
        continue
      }
      if {$port_clock ne $clock} {
        fail "$corner $name is timed against $port_clock in the block, the plan puts it on $clock"
        continue
      }
      if {$direction eq "input"} {
        set checks {}
        foreach {check side} {setup max hold min} {
          set path_end [lindex [find_timing_paths -from [get_ports $name] -path_delay $side] 0]
          if {$path_end ne "" && [$path_end is_check]} {
            dict set checks $check [list [get_name [$path_end target_clk]] [$path_end margin]]
          }
        }
        if {[dict size $checks] != 2} {
          fail "$corner $name has no setup and hold against $clock in [file tail $lib]"
          continue
        }
        if {[lindex [dict get $checks setup] 0] ne $clock || [lindex [dict get $checks hold] 0] ne $clock} {
          fail "$corner $name is checked against [lindex [dict get $checks setup] 0] in [file tail $lib], not $clock"
          continue
        }
        set model [ps [lindex [dict get $checks setup] 1]]
      } else {
        set path_end [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
        if {$path_end eq "" || [clock_of [[$path_end path] start_path]] ne $clock} {
          fail "$corner $name has no clock-to-output from $clock in [file tail $lib]"
          continue
        }
        set model [ps [$path_end data_arrival_time]]
      }
      incr count
      set difference [expr {$model - $block}]
      if {[lindex $largest 1] eq "" || abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference $name]
      }
      if {$worst_model eq "" || $model > $worst_model} {
        set worst_model $model
      }
      if {$worst_block eq "" || $block > $worst_block} {
        set worst_block $block
      }
    }
    if {!$count} {
      continue
    }
    lassign $largest difference name
    set figure [expr {$direction eq "input" ? "setup" : "clock-to-output"}]
    set line [format "%s %s %s, %d ports: model %.1f ps, block %.1f ps, largest difference %+.1f ps at %s" \
      $corner $interface $figure $count $worst_model $worst_block $difference $name]
    if {abs($difference) > $tolerance} {
      fail "$line, over $tolerance ps"
    } else {
      puts "check views: $line"
    }
  }
}
report_result
