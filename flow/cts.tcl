source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/placed.odb
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Leaf buffers of the clock trees, each with the port that it reaches through buffers alone; gated ones are left out.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set drives_register 0
    foreach iterm [[$output getNet] getITerms] {
      if {[dict exists $::registers [[$iterm getInst] getName]]} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register} {
      continue
    }
    set source [clock_source [[$inst findITerm A] getNet]]
    if {$source ne ""} {
      lappend leaves [list $inst $source]
    }
  }
  return $leaves
}

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return [dict get $::buffer_masters $name]
}
set buffer_masters {}

# Registers that a port reaches through logic alone, forward from an input and back from an output. Clock gates,
# macros and scan inputs end a search without counting.
proc port_registers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::registers [$inst getName]]} {
          if {[[$iterm getMTerm] getName] ni {SI SE}} {
            dict set found [$inst getName] [expr {$forward ? "input" : "output"}]
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [clock_pin $inst]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND} &&
              ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc midpoint {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [list [expr {($inst_x + $x) / 2}] [expr {($inst_y + $y) / 2}]]
}

# the clock input of a buffer, clock gate or register
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [is_buffer $inst])} {
      return $iterm
    }
  }
  return NULL
}

proc branch_registers {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set inst [lindex $insts end]
    set insts [lrange $insts 0 end-1]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        if {[dict exists $::registers [$sink getName]]} {
          lappend found [$sink getName]
        } elseif {![[$sink getMaster] isBlock]} {
          lappend insts $sink
        }
      }
    }
  }
  return $found
}

set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set registers [$inst getName] 1
  }
}

# Latency of every register of the clock against the mean, and of the port registers by port group.
proc report_tree {stage clock groups} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latency {}
  dict for {pin corners} $pins {
    dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] $corners
  }
  set members {}
  foreach group $groups {
    dict set members $group [port_registers $group]
  }
  dict for {corner mean} $means {
    set values {}
    dict for {inst corners} $latency {
      lappend values [dict get $corners $corner]
    }
    puts [format "%s: %s at %s, mean latency %.1f ps over %d registers, %.1f to %.1f ps" $stage $clock $corner \
      [expr {$mean * 1e12}] [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    dict for {group registers} $members {
      set offsets {}
      set late 0
      set outside 0
      dict for {inst direction} $registers {
        if {![dict exists $latency $inst]} {
          continue
        }
        set offset [expr {([dict get $latency $inst $corner] - $mean) * 1e12}]
        lappend offsets $offset
        if {$direction eq "input" && $offset > 0} {
          incr late
        }
        if {abs($offset) > $::env(PORT_REGISTER_WINDOW_PS)} {
          incr outside
        }
      }
      if {[llength $offsets]} {
        puts [format "%s:   %-9s %4d registers, %+6.1f to %+6.1f ps from the mean, %d outside %s ps, %d inputs late" \
          $stage $group [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
          $outside $::env(PORT_REGISTER_WINDOW_PS) $late]
      }
    }
  }
}

# Every pin of the clock trees from the clock ports on: buffers, clock gates, registers and macros.
proc clock_tree_iterms {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set iterms {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend iterms $iterm
      if {[dict exists $::registers [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend iterms $output
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $iterms
}

proc report_clock_slew {stage limit} {
  sta::find_timing
  set worst {0 none}
  set over {}
  set iterms [clock_tree_iterms]
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $limit} {
      lappend over [list $slew $name]
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "%s:   %.1f ps at %s" $stage {*}$entry]
  }
  puts [format "%s: clock slew at SS worst %.1f ps at %s, %d of %d clock-tree pins over %s ps" $stage \
    {*}$worst [llength $over] [llength $iterms] $limit]
}

proc report_hold_buffers {stage before} {
  set count 0
  set area 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set total [expr {$total + $cell_area}]
    if {![dict exists $before [$inst getName]] && [is_buffer $inst]} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" $stage $count $area \
    [expr {100.0 * $area / $total}] $total]
}

proc report_stage {stage report} {
  tee -quiet -append -file $report {report_design_area}
  tee -quiet -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
  tee -quiet -append -file $report {report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}}
  tee -quiet -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 20 -format end}
  tee -quiet -append -file $report {report_checks -path_delay min -scenes ff -group_path_count 3}
  tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach {scene side label} {ss max setup ff min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 3 -sort_by_slack]
    set ends {}
    foreach path $paths {
      lappend ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    puts [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps, worst at %s" $stage $label [string toupper $scene] \
      [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}] [join $ends {, }]]
  }
}

# Pins of one net that lie within a diameter of the group's first pin share a group of at most size pins.
proc group_pins {iterms diameter {size 1000000}} {
  set limit [dbu $diameter]
  set groups {}
  foreach iterm [lsort -command compare_x $iterms] {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [[lindex $groups $index 0] getAvgXY] found first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $limit && [llength [lindex $groups $index]] < $size} {
        lset groups $index end+1 $iterm
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $iterm]
    }
  }
  return $groups
}

proc compare_x {a b} {
  lassign [$a getAvgXY] found a_x a_y
  lassign [$b getAvgXY] found b_x b_y
  return [expr {$a_x < $b_x ? -1 : ($a_x > $b_x ? 1 : 0)}]
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# timer pins one by one, because a list of escaped names is not parsed back into names
proc timer_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [pin_name $iterm]]
  }
  return $pins
}

proc pin_slew {iterm} {
  return [get_property [get_pins [pin_name $iterm]] slew_max]
}

# Clock gates step up through the larger gates while their output, or a pin that it drives, is over the limit.
proc upsize_clock_gates {limit} {
  set resized 0
  foreach round {1 2 3 4} {
    estimate_parasitics -placement
    sta::find_timing
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set index [lsearch -exact $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $::env(CLOCK_GATE_CELLS)] - 1} {
        continue
      }
      set output [$inst findITerm GCLK]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set worst [pin_slew $output]
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set worst [expr {max($worst, [pin_slew $load])}]
        }
      }
      if {$worst > $limit} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::env(CLOCK_GATE_CELLS) [expr {$index + 1}]]]
        incr count
      }
    }
    incr resized $count
    if {!$count} {
      break
    }
  }
  return $resized
}

# Clock pins over the limit sit at the far end of a long wire. The pins of one net that are over are grouped by
# distance, and each group gets a repeater halfway between the net's driver and the group, until none is over or
# the passes run out. A buffer under a clock gate, which cannot drive a large buffer, is resized to the leaf size.
proc repair_clock_slew {label limit} {
  set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  for {set pass 1} {$pass <= $::env(CLOCK_REPAIR_PASSES)} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing
    set over {}
    set count 0
    set resized 0
    foreach iterm [clock_tree_iterms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [pin_slew $iterm] <= $limit} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      if {[clock_pin $driver] && [is_buffer $inst] && [$inst getMaster] ne $leaf_master} {
        $inst swapMaster $leaf_master
        incr resized
        continue
      }
      dict lappend over [[$iterm getNet] getName] $iterm
      incr count
    }
    if {!$count && !$resized} {
      break
    }

    # the resized buffers leave the estimate stale, which insert_buffer refuses
    estimate_parasitics -placement
    set repeated 0
    dict for {net iterms} $over {
      set driver [net_driver [[lindex $iterms 0] getNet]]
      foreach group [group_pins $iterms $::env(CTS_CLUSTER_DIAMETER)] {
        lassign [midpoint $driver {*}[centre $group]] x y
        set name clkbuf_${label}_${pass}_$repeated
        insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net $net -load_pins [timer_pins $group] \
          -location [list [um $x] [um $y]] -buffer_name $name -net_name clknet_${label}_${pass}_$repeated
        incr repeated
      }
    }
    puts "cts: $label pass $pass, $count clock pins over $limit ps given $repeated repeaters, $resized buffers under gates resized"
    detailed_placement
  }
  estimate_parasitics -placement
  sta::find_timing
}

# The builder would give the SRAMs a macro tree of their own, clocked well apart from the registers that they talk
# to, so their clock pins are taken off the net here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} &&
        [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    }
  }
}
foreach entry $macro_clocks {
  [lindex $entry 0] disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# trees
# The trees get no non-default rule, because with double spacing the dense stage columns overflow at global route
# and the router then drops the rule net by net, ten iterations each.
sta::set_cmd_scene [sta::find_scene ss]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none -repair_clock_nets

# The clock gates are the kit's smallest, too weak for a long wire within the slew limit. A gate with one buffer
# under it gets that buffer beside it, and a gate with several gets a new buffer beside it that drives them all.
set moved 0
set buffered 0
foreach iterm [clock_tree_iterms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![clock_pin $inst]} {
    continue
  }
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  lassign [$inst getLocation] x y
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    [[lindex $loads 0] getInst] setLocation $x $y
    incr moved
  } elseif {[llength $loads] > 1} {
    insert_buffer -buffer_cell $::env(CTS_TREE_BUFFER) -net [[$iterm getNet] getName] -load_pins [timer_pins $loads] \
      -location [list [um $x] [um $y]] -buffer_name clkbuf_gate_$buffered
    incr buffered
  }
}
puts "cts: $moved buffers moved beside their clock gates, $buffered gates given a buffer beside them"

# A clock buffer whose loads all lie in one stage column joins the column's group, or legalisation pushes it out of
# the fence and the column's clock wires grow long.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach iterm [clock_tree_iterms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst getGroup] ne "NULL" || ![is_buffer $inst]} {
      continue
    }
    set groups {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict set groups [[$load getInst] getGroup] 1
      }
    }
    set group [lindex [dict keys $groups] 0]
    if {[dict size $groups] == 1 && $group ne "NULL"} {
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
}
puts "cts: $joined clock buffers joined the stage columns"
detailed_placement
set_propagated_clock [all_clocks]
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]
puts "cts: [upsize_clock_gates $::env(CLOCK_BUILD_SLEW_PS)] clock gates upsized"
detailed_placement
repair_clock_slew tree $::env(CLOCK_BUILD_SLEW_PS)

# Pin slews and arrivals read by get_property stay stale after an edit until the timer is updated, hence the calls
# to sta::find_timing below.
sta::find_timing

# Each SRAM clock pin hangs on a pair of buffers from the ungated register tree, one beside the pin and one halfway
# to the driver of the tree net that feeds it, so that no wire carries both a long run and the pin's large load. The pair starts above the nearest leaf buffer and climbs a level at a time until the pin is
# clocked MACRO_CLOCK_EARLY_PS ahead of the mean. The SRAM inputs need 50 ps of hold, which an early clock gives
# without hold buffers, while the read has time to spare.
set target [expr {[mean_clock_arrival clk ss] - $::env(MACRO_CLOCK_EARLY_PS)}]
set leaves [clock_leaves]
foreach entry $macro_clocks {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set label [string map {. _ / _} $name]
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf buffer source
    if {$source ne $root} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  if {$best eq ""} {
    error "no ungated leaf buffer of $root for $name"
  }
  set net [[[lindex $best 1] findITerm A] getNet]
  $iterm connect $net
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [$net getName] -load_pins [get_pins $name] \
    -location [list [um $x] [um $y]] -buffer_name clkbuf_macro_$label
  set near [net_driver [$iterm getNet]]
  lassign [midpoint [net_driver $net] $x $y] feed_x feed_y
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [$net getName] \
    -load_pins [get_pins [$near getName]/A] -location [list [um $feed_x] [um $feed_y]] \
    -buffer_name clkbuf_macro_feed_$label
  set feed [net_driver [[$near findITerm A] getNet]]
  set input [$feed findITerm A]
  estimate_parasitics -placement
  sta::find_timing
  while {[get_property [get_pins $name] arrival_max_rise] > $target &&
         [set driver [net_driver [$input getNet]]] ne "NULL" && [is_buffer $driver] &&
         [set upper [net_driver [[$driver findITerm A] getNet]]] ne "NULL"} {
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    $feed setLocation {*}[midpoint $upper $x $y]
    estimate_parasitics -placement
    sta::find_timing
  }
  puts [format "cts: %s clocked at %.1f ps, the mean less %.1f ps, from %s" $name \
    [get_property [get_pins $name] arrival_max_rise] \
    [expr {$target + $::env(MACRO_CLOCK_EARLY_PS) - [get_property [get_pins $name] arrival_max_rise]}] \
    [[$input getNet] getName]]
}

write_db $::env(BUILD_DIR)/cts_tree.odb

# Port registers are brought inside the window around the mean, and input port registers onto its early side, so
# that they see their input's zero minimum delay with margin. A late register moves to a buffer of its own, fed from
# the lowest net of its branch that clocks it early enough. A gated register cannot pass its gate, so the gate moves
# instead, as far as its earliest register allows. An early register gets a buffer of delay under its leaf.
proc earlier_net {iterm need floor} {
  set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  set leaf [net_driver [$iterm getNet]]
  if {$leaf eq "NULL" || ![is_buffer $leaf]} {
    return [list NULL $leaf]
  }
  set leaf_delay [expr {[arrival $leaf Y] - [arrival $leaf A]}]
  set chosen NULL
  set driver [net_driver [[$leaf findITerm A] getNet]]
  while {$driver ne "NULL" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set estimate [expr {[arrival $driver A] + $leaf_delay}]
    if {$estimate < $floor} {
      return [list $chosen NULL]
    }
    set chosen $net
    if {$arrival - $estimate >= $need} {
      return [list $chosen NULL]
    }
    set driver [net_driver $net]
  }
  return [list $chosen $driver]
}

proc clock_arrival_of {inst} {
  return [get_property [get_pins [pin_name [clock_iterm $inst]]] arrival_max_rise]
}

# The mean of the derated arrivals that the balance compares, over the registers that sign-off averages. Against
# the plain mean, the derated arrivals would read about 5% late.
proc derated_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set total 0.0
  foreach pin [dict keys $pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [dict size $pins]}]
}

proc balance_port_registers {round} {
  set block [ord::get_db_block]
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing
  set mean [derated_mean clk]
  set window $::env(PORT_REGISTER_WINDOW_PS)
  set guard $::env(PORT_REGISTER_GUARD_PS)
  set floor [expr {$mean - $window + $guard}]
  set port_registers {}
  foreach group $::env(PORT_REGISTER_PORTS) {
    set port_registers [dict merge $port_registers [port_registers $group]]
  }

  # The beam spot registers are ungated, and the ungated tree arrives late. Their products in both lanes are
  # captured on the lanes' gated stage clocks, which arrive early, so they are held to the early side as the
  # input port registers are.
  foreach name [dict keys $::registers] {
    foreach pattern $::env(EARLY_REGISTERS) {
      if {[string match $pattern $name]} {
        dict set port_registers $name input
      }
    }
  }
  set moves {}
  set gate_need {}
  set early {}
  dict for {name direction} $port_registers {
    set inst [$block findInst $name]
    set clock [clock_iterm $inst]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [pin_name $clock]] arrival_max_rise]
    set ceiling [expr {$direction eq "input" ? $mean - $guard : $mean + $window - $guard}]
    if {$arrival < $floor} {
      dict lappend early [[$clock getNet] getName] $clock
      continue
    }
    if {$arrival <= $ceiling || $round > $::env(PORT_REGISTER_MOVE_ROUNDS)} {
      continue
    }
    set need [expr {$arrival - $ceiling}]
    lassign [earlier_net $clock $need $floor] net stopper
    if {$stopper ne "NULL" && [clock_pin $stopper] && ![is_buffer $stopper]} {
      set gate [$stopper getName]
      dict set gate_need $gate [expr {max($need, [dict exists $gate_need $gate] ? [dict get $gate_need $gate] : 0)}]
    } elseif {$net ne "NULL"} {
      dict lappend moves [$net getName] $clock
    }
  }
  set gates_moved 0
  dict for {gate need} $gate_need {
    set inst [$block findInst $gate]
    set earliest {}
    foreach register [branch_registers $inst] {
      lappend earliest [clock_arrival_of [$block findInst $register]]
    }
    set clock [clock_iterm $inst]
    set gate_floor [expr {[get_property [get_pins [pin_name $clock]] arrival_max_rise] - \
      ([tcl::mathfunc::min {*}$earliest] - $floor)}]
    lassign [earlier_net $clock $need $gate_floor] net stopper
    if {$net ne "NULL"} {
      dict lappend moves [$net getName] $clock
      incr gates_moved
    }
  }

  set groups {}
  set leaves {}
  dict for {net_name iterms} $moves {
    foreach group [group_pins $iterms $::env(CTS_CLUSTER_DIAMETER) $::env(CTS_CLUSTER_SIZE)] {
      lappend groups [list $net_name $group]
      foreach iterm $group {
        dict set leaves [[net_driver [$iterm getNet]] getName] 1
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
      }
    }
  }
  estimate_parasitics -placement
  set count 0
  set buffers 0
  foreach entry $groups {
    lassign $entry net_name group
    incr count [llength $group]
    lassign [centre $group] x y
    insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net $net_name -load_pins [timer_pins $group] \
      -location [list [um $x] [um $y]] -buffer_name clkbuf_port_${round}_$buffers -net_name clknet_port_${round}_$buffers
    incr buffers
  }
  set removed 0
  foreach leaf_name [dict keys $leaves] {
    set leaf [$block findInst $leaf_name]
    set output [[$leaf findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      delete_instance [get_cells $leaf_name]
      incr removed
    }
  }
  set delayed 0
  set delays 0
  dict for {net_name iterms} $early {
    foreach group [group_pins $iterms $::env(CTS_CLUSTER_DIAMETER) $::env(CTS_CLUSTER_SIZE)] {
      lassign [centre $group] x y
      insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -net $net_name -load_pins [timer_pins $group] \
        -location [list [um $x] [um $y]] -buffer_name clkbuf_port_delay_${round}_$delays -net_name clknet_port_delay_${round}_$delays
      incr delays
      incr delayed [llength $group]
    }
  }
  puts "cts: round $round, $gates_moved clock gates and [expr {$count - $gates_moved}] late port registers moved up to $buffers\
    buffers of their own, $removed emptied leaf buffers removed, $delayed early port registers delayed by $delays buffers"
}

# The slew repair adds repeaters and moves arrivals, so it comes ahead of the balance.
repair_clock_slew final $::env(CLOCK_BUILD_SLEW_PS)

# The moves overshoot at times, so the last round only delays. The moves also load the nets they join, so the
# slew is repaired once more, and a last round delays the registers that the repair has made early.
for {set round 1} {$round <= $::env(PORT_REGISTER_MOVE_ROUNDS) + 1} {incr round} {
  balance_port_registers $round
}
repair_clock_slew balanced $::env(CLOCK_BUILD_SLEW_PS)
balance_port_registers [expr {$::env(PORT_REGISTER_MOVE_ROUNDS) + 2}]
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]

set report $::env(BUILD_DIR)/cts.rpt
tee -quiet -file $report {report_clock_skew -scenes ss}
tee -quiet -append -file $report {report_clock_skew -scenes ff}
tee -quiet -append -file $report {report_clock_latency -scenes ss}
tee -quiet -append -file $report {report_clock_latency -scenes ff}
report_tree cts clk $::env(PORT_REGISTER_PORTS)
report_clock_slew cts $::env(CLOCK_SLEW_PS)

# repair, setup at SS and hold at FF
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_hold
report_hold_buffers cts $before
puts "cts: [join_stage_columns] buffers joined the stage columns"

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts $report
report_clock_slew cts $::env(CLOCK_SLEW_PS)

write_db $::env(BUILD_DIR)/cts.odb
