set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CHECK_LIMIT_PS)
set_thread_count $::env(THREADS)

# one corner and one mode in this session, as sign-off times them
set libraries(ss) $::env(SLOW_LIBS)
set libraries(ff) $::env(FAST_LIBS)
foreach lib [concat $libraries($corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The extracted parasitics reach the timer only through a SPEF, so without the round trip every wire would count
# as ideal and the slews would read low.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)
sta::find_timing

# Walk the trees from the clock sources through every cell that is not a register or a macro, so that buffers,
# inverters, clock gates and muxes all count, whatever the mode's case analysis does to them.
set block [ord::get_db_block]
set sinks {}
foreach cell [all_registers -cells] {
  dict set sinks [[sta::sta_to_db_inst $cell] getName] 1
}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      puts "clock slew: $corner $mode, clock [get_name $clock] has a source inside the block, not checked"
      exit 1
    }
    lappend nets [$bterm getNet]
  }
}
set pins {}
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
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $sinks [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$output getMTerm] getName]
        lappend nets [$output getNet]
      }
    }
  }
}

# A pin with no slew was not timed, which counts as a failure, never as a pass.
set over {}
set unmeasured {}
set worst {0 none}
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    lappend unmeasured $name
    continue
  }
  if {$slew > $limit} {
    lappend over [list $slew $name]
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "clock slew: %s %s %.1f ps at %s" $corner $mode {*}$entry]
}
foreach name [lrange $unmeasured 0 19] {
  puts "clock slew: $corner $mode no slew at $name"
}
puts [format "clock slew: %s %s worst %.1f ps at %s, %d of %d clock-tree pins over %s ps, %d unmeasured" \
  $corner $mode {*}$worst [llength $over] [llength $pins] $limit [llength $unmeasured]]
if {![llength $pins] || [llength $over] || [llength $unmeasured]} {
  exit 1
}
