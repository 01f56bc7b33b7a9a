read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# busiest buffer on a clock net, by clock pins driven
set best {0 NULL}
foreach net [$block getNets] {
  set driver NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && $sinks > [lindex $best 0]} {
    set best [list $sinks $driver]
  }
}
set leaf [lindex $best 1]
if {$leaf eq "NULL"} {
  puts "clock slew fault: no buffer drives a clock pin"
  exit 1
}

set weakest BUFx2_ASAP7_75t_L
puts "clock slew fault: [$leaf getName] ([[$leaf getMaster] getName], [lindex $best 0] clock pins) swapped for $weakest"
$leaf swapMaster [[ord::get_db] findMaster $weakest]
write_db $::env(FAULT_ODB)
