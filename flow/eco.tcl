source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_common.tcl

read_db $::env(BUILD_DIR)/eco_routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]
set block [ord::get_db_block]

# extracted parasitics of the routed layout, in a session of its own (eco_common.tcl)
set spef $::env(BUILD_DIR)/eco.spef
extract_in_session $::env(BUILD_DIR)/eco_routed.odb $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_slack eco routed

# The patch swaps cells for their SLVT twins alone. A twin has the same footprint and pins, so every routed wire
# stands, and the extracted parasitics stay valid.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

proc swap_to_slvt {inst} {
  set twin [slvt_twin $inst]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# clock slew, with the margin that the build left for routing spent
set limit [expr {$::env(CLOCK_SLEW_PS) - $::env(ECO_SLEW_MARGIN_PS)}]
sta::find_timing
set clock_swaps 0
foreach driver [clock_tree_drivers] {
  lassign $driver inst output
  set worst 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > $limit && [swap_to_slvt $inst]} {
    puts [format "eco: %s drives clock pins at %.1f ps, now %s" [$inst getName] $worst [[$inst getMaster] getName]]
    incr clock_swaps
  }
}
puts "eco: $clock_swaps clock-tree cells swapped to SLVT"

# port registers
# A port register that extraction puts within 4 ps of the window's edge moves by its leaf clock buffer: a late one's
# buffer is swapped for its SLVT twin, an early one's for its RVT twin. The window and the mean are sign-off's.
# registers reached from the ports through buffers and inverters alone
proc port_register_names {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $::env(PORT_REGISTER_PORTS) {
      set matched [expr {$matched || [string match $pattern [$bterm getName]]}]
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend nets [$other getNet]
            }
          }
        } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          dict set names [$inst getName] 1
        }
      }
    }
  }
  return $names
}

proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LRS]+$} $name "_ASAP7_75t_$flavour" other] || $other eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

set port_limit [expr {($::env(PORT_REGISTER_WINDOW_PS) - 4) * 1e-12}]
set registers [port_register_names]
lassign [::clock_arrival::measure clk] name pins means
set leaves {}
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![dict exists $registers [$inst getName]]} {
    continue
  }
  dict for {corner latency} $corners {
    set offset [expr {$latency - [dict get $means $corner]}]
    if {abs($offset) <= $port_limit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set leaves [[$other getInst] getName] [expr {$offset > 0 ? "SL" : "R"}]
        }
      }
    }
  }
}
set port_swaps 0
dict for {leaf flavour} $leaves {
  set inst [$block findInst $leaf]
  set other [twin $inst $flavour]
  if {$other ne "NULL"} {
    puts "eco: port register leaf $leaf, now [$other getName]"
    $inst swapMaster $other
    incr port_swaps
  }
}
puts "eco: $port_swaps leaf clock buffers of port registers swapped"

# A port register still outside the window, measured again, whose leaf is already of the flavour it needs, moves
# by the nearest buffer above the leaf that feeds only port registers, and for a late one also the registers held
# early (EARLY_REGISTERS), each of them on the same side of the mean, so that no other register's clock moves and
# none of them is pushed out on the other side. In the first verdict of run signoff-split, pf_out_valid's register read 45.4 ps late
# at SS behind its SLVT leaf, on a branch that it shares with a beam spot register alone.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getInst]
        }
      }
    }
  }
  return NULL
}

proc clock_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set sink [$other getInst]
        if {[regexp {^(BUF|INV)} [[$sink getMaster] getName]]} {
          lappend pending $sink
        } else {
          lappend sinks [$sink getName]
        }
      }
    }
  }
  return $sinks
}

lassign [::clock_arrival::measure clk] name pins means
set offsets {}
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  dict for {corner latency} $corners {
    dict lappend offsets [$inst getName] [expr {$latency - [dict get $means $corner]}]
  }
}
proc held_early {name} {
  foreach pattern $::env(EARLY_REGISTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set branch_swaps 0
set moved {}
dict for {register values} $offsets {
  if {![dict exists $registers $register]} {
    continue
  }
  set extreme 0.0
  foreach value $values {
    if {abs($value) > abs($extreme)} {
      set extreme $value
    }
  }
  if {abs($extreme) <= $port_limit} {
    continue
  }
  set late [expr {$extreme > 0}]
  set flavour [expr {$late ? "SL" : "R"}]
  set driver [clock_driver [$block findInst $register]]
  while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]] && ![dict exists $moved [$driver getName]]} {
    set same 1
    foreach sink [clock_sinks $driver] {
      if {![dict exists $offsets $sink] || !([dict exists $registers $sink] || ($late && [held_early $sink]))} {
        set same 0
        break
      }
      foreach value [dict get $offsets $sink] {
        set same [expr {$same && ($late ? $value > 0 : $value < 0)}]
      }
    }
    if {!$same} {
      break
    }
    set other [twin $driver $flavour]
    if {$other ne "NULL"} {
      puts [format "eco: port register %s at %+.1f ps, its branch buffer %s now %s" $register [expr {$extreme * 1e12}] \
        [$driver getName] [$other getName]]
      $driver swapMaster $other
      dict set moved [$driver getName] 1
      incr branch_swaps
      break
    }
    set driver [clock_driver $driver]
  }
}
puts "eco: $branch_swaps branch clock buffers of port registers swapped"

# data slew
# A net whose load pins read over the margin under the kit's slew limit gets its driver's SLVT twin (slow_nets in
# eco_common.tcl).
set slew_swaps 0
foreach entry [slow_nets $::env(ECO_DATA_SLEW_PS)] {
  lassign $entry driver worst
  if {[swap_to_slvt $driver]} {
    puts [format "eco: %s drives pins at %.1f ps, now %s" [$driver getName] $worst [[$driver getMaster] getName]]
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers of slow nets swapped to SLVT"
foreach entry [slow_nets $::env(ECO_DATA_SLEW_PS)] {
  lassign $entry driver worst
  puts [format "eco: %s still drives pins at %.1f ps" [$driver getName] $worst]
}

# setup at SS: the cells of each path under the margin, worst path first
set data_swaps 0
for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count $::env(ECO_PATHS) -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN_PS) -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        incr count [swap_to_slvt $inst]
      }
    }
  }
  incr data_swaps $count
  puts "eco: pass $pass, [llength $paths] failing endpoints, $count cells swapped to SLVT"
  if {!$count} {
    break
  }
}
puts "eco: $data_swaps cells on failing paths swapped to SLVT"

# A path still under the margin from a register held early (EARLY_REGISTERS) moves its leaf clock buffer to the
# SLVT twin, where that leaf clocks registers held early alone. In run compact-repeat-a, the leaf of the beam_y
# registers clocked them 68 ps after the lane register that one of them fed, whose path was all SLVT at -0.1 ps.
set early_swaps 0
if {$::env(ECO_EARLY_LEAVES)} {
  set starts {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $::env(ECO_PATHS) -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN_PS) -sort_by_slack] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend starts [sta::sta_to_db_inst [$pin instance]]
    }
  }
  foreach inst [lsort -unique $starts] {
    set leaf [clock_driver $inst]
    if {![held_early [$inst getName]] || $leaf eq "NULL" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      continue
    }
    set others [lmap sink [clock_sinks $leaf] {expr {[held_early $sink] ? [continue] : $sink}}]
    if {![llength $others] && [swap_to_slvt $leaf]} {
      puts "eco: [$leaf getName], the leaf of [$inst getName], now [[$leaf getMaster] getName]"
      incr early_swaps
    }
  }
}
puts "eco: $early_swaps leaf clock buffers of registers held early swapped"

# hold at FF: the routed layout of a detailed route run again (eco_route.tcl) can lose a few ps of hold. Each path
# under the margin slows down by one cell's RVT twin a pass, the buffer, inverter or hold cell nearest the endpoint
# whose worst setup slack keeps the guard, so that no setup path is broken. Other cells stay: the kit's RVT views
# at SS and FF differ in their arcs for some (HAxp5, XOR2, XNOR2), and a trial that swapped any cell ended with a
# broken timing graph (WNS -849 ps in one session, an assertion in OpenSTA in the next).
# Delays are computed again from scratch first. On the layout of run clean-tag-sum, the first hold query after
# its 535 SLVT swaps stopped in OpenSTA (Path::prevArc, an edge-table index out of range) every time; with this
# line it completes there, and on run signoff-split's layout the stage writes the same eco.odb, byte for byte.
sta::delays_invalid
set hold_swaps 0
foreach pass {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay min -scenes ff -group_path_count $::env(ECO_PATHS) -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN_PS) -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  # The cells are chosen on the timing before the pass, and swapped together. Every path's pins are read before
  # the first setup query, which frees the hold paths: on run compact-1's layout, reading the second path's points
  # after it stopped OpenSTA (PathExpanded::expand).
  set chosen {}
  set path_pins [lmap path $paths {lmap point [lreverse [get_property $path points]] {get_property $point pin}}]
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set other [twin $inst R]
      if {$other eq "NULL" || [get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_GUARD_PS)} {
        continue
      }
      dict set chosen [$inst getName] [list $inst $other]
      break
    }
  }
  set count 0
  dict for {name entry} $chosen {
    lassign $entry inst other
    puts "eco: hold, $name [[$inst getMaster] getName] now [$other getName]"
    $inst swapMaster $other
    incr count
  }
  incr hold_swaps $count
  puts "eco: hold pass $pass, [llength $paths] endpoints under $::env(ECO_HOLD_MARGIN_PS) ps at FF, $count cells swapped to RVT"
  if {!$count} {
    break
  }
}
puts "eco: $hold_swaps cells on short paths swapped to RVT"

# Arrivals are searched again from scratch before the last report, because after these swaps the timer's
# running worst and total slack held a few hundred endpoints (scan inputs, clock-tree dummy loads) at minus their
# arrival. In run signoff-split the report read WNS -885.1 ps at SS while its worst path had +2.3 ps.
sta::arrivals_invalid
report_slack eco patched

write_db $::env(BUILD_DIR)/eco.odb
