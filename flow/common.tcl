set_thread_count $::env(THREADS)

# setup at the slow corner, hold at the fast one
define_corners ss ff
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner ff $lib
}

# the macros have a typical view only, which serves both corners
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Read the mode's SDC and stop on any name that matches nothing or any endpoint left unconstrained. The derates
# that it sets, in itself or in the files it sources, are noted, so that none is applied twice.
proc read_constraints {sdc} {
  set ::unmatched {}
  set ::derates {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  rename ::set_timing_derate ::set_timing_derate_plain
  proc ::set_timing_derate {args} {
    lappend ::derates $args
    ::set_timing_derate_plain {*}$args
  }
  set status [catch {read_sdc $sdc} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  rename ::set_timing_derate {}
  rename ::set_timing_derate_plain ::set_timing_derate
  if {$status} {
    error "$sdc: $result"
  }
  if {[llength $::unmatched]} {
    error "$sdc: [llength $::unmatched] constraints match nothing: [join $::unmatched {; }]"
  }

  # derates, unless the SDC sets them
  set derated {}
  foreach derate $::derates {
    set values [lsearch -all -inline -not -glob $derate -*]
    set objects [lindex $values 1]
    foreach side {early late} {
      if {"-$side" ni $derate} {
        continue
      }
      if {![llength $objects]} {
        dict set derated global $side 1
      }
      foreach object $objects {
        dict set derated [get_name $object] $side 1
      }
    }
  }
  foreach side {early late} factor {0.95 1.05} {
    if {![dict exists $derated global $side]} {
      puts "constraints: $sdc sets no $side derate, 5% applied"
      set_timing_derate -$side $factor
    }
  }
  foreach macro $::env(MACROS) {
    foreach side {early late} factor {0.90 1.10} {
      if {![dict exists $derated $macro $side]} {
        puts "constraints: $sdc sets no $side derate on $macro, 10% applied"
        set_timing_derate -cell_delay -$side $factor [get_lib_cells */$macro]
      }
    }
  }

  check_endpoints $sdc
}

proc check_endpoints {sdc} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
    puts $report
    error "$sdc: $count unconstrained endpoints"
  }
}

# A pass-through stage's cells: those under its hierarchy and the buffers and inverters that join them to the
# stage's own ports, so that no bit leaves its column on the way to its pin.
proc stage_cells {pattern port_pattern} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set previous NULL
    set chain {}
    while {$net ne "NULL"} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $previous && [[$iterm getMTerm] getName] ne "SI"} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} {
        foreach link $chain {
          dict set cells [$link getName] $link
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        break
      }
      lappend chain $inst
      set previous $inst
      set net [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]] getNet]
    }
  }
  return [dict values $cells]
}

# worst setup at SS and hold at FF, with the three worst endpoints of each
proc report_slack {stage step} {
  foreach {scene side label} {ss max setup ff min hold} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 3 -sort_by_slack] {
      lappend ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    puts [format "%s: %s, %s at %s, WNS %.1f ps, TNS %.1f ps, worst at %s" $stage $step $label [string toupper $scene] \
      [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}] [join $ends {, }]]
  }
}

# Each buffer or clock gate of the trees whose load pins are over the limit steps up to the next size of its
# kind, until none is over or the largest size is reached.
proc clock_tree_drivers {} {
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set drivers {}
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] [list $inst $iterm]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [dict values $drivers]
}

proc upsize_clock_tree {stage limit} {
  set sizes {}
  foreach family [list $::env(CLOCK_GATE_CELLS) $::env(CLOCK_TREE_SIZES)] {
    foreach master [lrange $family 0 end-1] next [lrange $family 1 end] {
      dict set sizes $master $next
    }
  }
  set upsized 0
  foreach pass {1 2 3 4} {
    sta::find_timing
    set count 0
    foreach driver [clock_tree_drivers] {
      lassign $driver inst output
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
          set worst [expr {max($worst, $slew)}]
        }
      }
      set master [[$inst getMaster] getName]
      if {$worst > $limit && [dict exists $sizes $master]} {
        puts [format "%s: %s (%s) drives pins at %.1f ps, now %s" $stage [$inst getName] $master $worst [dict get $sizes $master]]
        $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        incr count
      }
    }
    incr upsized $count
    if {!$count} {
      break
    }
  }
  return $upsized
}

# Hold is repaired with the kit's hold cells alone, which give more delay for their area than buffers. The
# platform bars them only by name, and the repair would otherwise pick its smallest buffer. The func SDC holds the
# scan ports by case analysis, so the scan inputs are then freed and given their shift-mode hold budget, and
# repaired again, before the case analysis is restored.
proc repair_hold {} {
  unset_dont_use $::env(HOLD_CELLS)
  set_dont_use [get_lib_cells */BUF*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

  set chain 0
  foreach {clock count} $::env(SCAN_DOMAINS) {
    set inputs {}
    for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
      lappend inputs [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $inputs
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis [get_ports scan_in*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  puts [format "hold: shift-mode scan inputs, worst hold at FF %.1f ps" [expr {[sta::worst_slack_scene [sta::find_scene ff] min] * 1e12}]]
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 0 [get_ports scan_in*]

  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use "$::env(DONT_USE_CELLS) $::env(HOLD_CELLS)"
}

# Buffers added at the bus pins, by repair or for hold, join their stage's column.
proc join_stage_columns {} {
  set block [ord::get_db_block]
  set joined 0
  foreach {side pattern ports} [list west $::env(PASS_STAGE1) pf_in_* east $::env(PASS_STAGE2) pf_out_*] {
    set group [$block findGroup pass_$side]
    foreach inst [stage_cells $pattern $ports] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr joined
      }
    }
  }
  return $joined
}

# Every macro inside the core, upright, clear of the others and with its M4 pins on their tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tracks {}
  foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
    dict set tracks $y 1
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro [$inst getName] is rotated ([$inst getOrient])"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        if {![dict exists $tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
          error "macro [$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
        }
      }
    }
    lappend placed $inst
  }
  if {[llength $placed] != $::env(MACRO_COUNT)} {
    error "[llength $placed] macros placed, $::env(MACRO_COUNT) expected"
  }
}
