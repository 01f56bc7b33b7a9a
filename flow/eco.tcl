source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]
set block [ord::get_db_block]

# extracted parasitics of the routed layout
# Extraction drops the router's patches from the database it runs on, so it runs in a session of its own, and
# this one keeps the routed database whole.
set spef $::env(BUILD_DIR)/eco.spef
set script $::env(BUILD_DIR)/eco_extract.tcl
set channel [open $script w]
puts $channel "read_db $::env(BUILD_DIR)/routed.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
file delete -force $spef
exec openroad -no_init -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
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

# data slew
# A net whose load pins read over the margin under the kit's slew limit gets its driver's SLVT twin.
proc slow_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
    if {$driver ne "NULL" && $worst > $limit} {
      lappend found [list $driver $worst]
    }
  }
  return $found
}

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

# setup at SS: the cells of each failing path, worst path first
set data_swaps 0
foreach pass {1 2 3 4 5 6} {
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count $::env(ECO_PATHS) -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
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
report_slack eco patched

write_db $::env(BUILD_DIR)/eco.odb
