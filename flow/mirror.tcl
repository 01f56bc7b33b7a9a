source $::env(FLOW_DIR)/common.tcl

# optimize_mirroring takes nets of equal length in the order of their memory addresses, which the threaded steps
# before it leave different from run to run, so two runs of one stage could mirror one cell more or fewer. Here
# every cell goes back to its row's orientation and is mirrored again with ties taken in id order, which makes the
# result a function of the placement alone.
read_db $::env(BUILD_DIR)/$::env(MIRROR_DB).odb
set block [ord::get_db_block]

# row orientations
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set reset 0
foreach inst [$block getInsts] {
  if {![$inst isCore] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set orient [dict get $rows $y]
  if {[$inst getOrient] ne $orient} {
    $inst setLocationOrient $orient
    incr reset
  }
}

# Cells on the edge of a net's box are mirrored about their vertical axis where that does not lengthen their nets,
# by the tool's rules: supply and special nets and nets of over 100 pins are left out.
proc cell_net_length {inst ignored} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $ignored [$net getId]]} {
      set box [$net getTermBBox]
      incr length [expr {[$box dx] + [$box dy]}]
    }
  }
  return $length
}

set ignored {}
set nets {}
set length_before 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
    dict set ignored [$net getId] 1
    continue
  }
  set box [$net getTermBBox]
  lappend nets [list $net [$net getId] [expr {[$box dx] + [$box dy]}]]
  incr length_before [expr {[$box dx] + [$box dy]}]
}

# candidates from the longest net down, each cell once; lsort is stable, so ties stay in id order
set candidates {}
set seen {}
foreach entry [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $nets]] {
  set net [lindex $entry 0]
  set box [$net getTermBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isCore] || [$inst isFixed] || [dict exists $seen [$inst getId]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
      lappend candidates $inst
      dict set seen [$inst getId] 1
    }
  }
}

set flip {R0 MY MY R0 MX R180 R180 MX}
set mirrored 0
foreach inst $candidates {
  set before [cell_net_length $inst $ignored]
  set orient [$inst getOrient]
  $inst setLocationOrient [dict get $flip $orient]
  if {[cell_net_length $inst $ignored] > $before} {
    $inst setLocationOrient $orient
  } else {
    incr mirrored
  }
}

set length_after 0
foreach entry $nets {
  set box [[lindex $entry 0] getTermBBox]
  incr length_after [expr {[$box dx] + [$box dy]}]
}
puts [format "mirror: %d cells back to their rows' orientation, %d mirrored, net length %.1f to %.1f um" \
  $reset $mirrored [um $length_before] [um $length_after]]

check_placement -verbose
write_db $::env(BUILD_DIR)/$::env(MIRROR_DB).odb
if {$::env(MIRROR_DB) eq "placed"} {
  write_def $::env(BUILD_DIR)/placed.def
}
