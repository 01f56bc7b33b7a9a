# procedures shared by the ECO stages, eco_route.tcl and eco.tcl, and by release 1.2's change

# Extraction drops the router's patches from the database it runs on, so it runs in a session of its own, and the
# calling session keeps its routed database whole.
proc extract_in_session {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  file delete -force $spef
  exec openroad -no_init -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
}

# Signal nets whose worst load pin reads a slew over the limit, each with its driving cell and that slew.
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

# markers that the detailed router left in its report
proc router_violations {markers} {
  if {![file exists $markers]} {
    return 0
  }
  set channel [open $markers]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $violations
}
