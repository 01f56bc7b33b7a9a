source $::env(FLOW_DIR)/common.tcl

read_db $::env(BUILD_DIR)/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition $::env(CLOCK_SLEW_PS) -clock_path [all_clocks]
set block [ord::get_db_block]

# extracted parasitics of the routed layout, as the finishing stage reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/eco.spef
read_spef -corner ss $::env(BUILD_DIR)/eco.spef
read_spef -corner ff $::env(BUILD_DIR)/eco.spef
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
